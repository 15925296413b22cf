#!/usr/bin/env python3
# the copy keeps the loop unit and adds a second command state, stepped as the mutant
# does, which takes the history wait without waiting for the memory read to start
import re
import sys

source, target, guard = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
text = re.sub(r"\n\s*\w+ : assert property \(.*?\);\n", "\n", text, flags=re.S)
lines = text.split("\n")


def block(first):
    end = next(n for n in range(first, len(lines)) if lines[n] == "  end")
    return lines[first:end + 1]


state_start = next(n for n, line in enumerate(lines) if "command_state     <= COMMAND_IDLE;" in line) - 2
done_start = next(n for n, line in enumerate(lines) if line == "    command_done = 1'b0;") - 1

state_copy = []
for line in block(state_start):
    if "hist_read_pending <=" in line:
        continue
    line = line.replace("if (!hist_read_pending) begin", f"if ({guard}) begin")
    state_copy.append(re.sub(r"\bcommand_state\b", "command_state_early", line))
done_copy = [re.sub(r"\bcommand_done\b", "command_done_early", re.sub(r"\bcommand_state\b", "command_state_early", line))
             for line in block(done_start)]

checks = """
  command_state_t command_state_early;
  logic           command_done_early;
  logic           history_state;
  logic           history_state_early;

""" + "\n".join(state_copy) + "\n\n" + "\n".join(done_copy) + """

  assign history_state       = command_state == COMMAND_HISTORY || command_state == COMMAND_HISTORY_WAIT;
  assign history_state_early = command_state_early == COMMAND_HISTORY || command_state_early == COMMAND_HISTORY_WAIT;

  // the array test runs only after a scan load, which the RTL has not
  always @* begin
    assume (!test_run);
  end

  always @* begin
    if (rst_n) begin
      assert (command_state_early == command_state || (history_state && history_state_early));
      assert (command_done_early == command_done);
      if (command_done) begin
        assert ((command_state_early == COMMAND_HISTORY_WAIT ? history_data : register_data) == read_data);
      end
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks.lstrip("\n") + tail)
