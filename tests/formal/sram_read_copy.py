#!/usr/bin/env python3
# the copy keeps the wrapper and adds a second read-issued flag, set by EXPRESSION, with
# its own read-wait, rvalid and rdata registers on the same macro output
import re
import sys

source, target, expression = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

text = text.replace("module trk_sram_512x64 #(", "module trk_sram_512x64_check #(", 1)
text = text.replace("  output logic        rvalid\n);",
                    "  output logic        rvalid,\n"
                    "  output logic [63:0] rdata_early,\n"
                    "  output logic        rvalid_early\n);", 1)
# the wrapper's assertions read the RTL, not the copy
text = re.sub(r"\n\s*\w+ : assert property \(.*?\);\n", "\n", text, flags=re.S)

copy = f"""
  logic read_issued_early;
  logic read_wait_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_early <= 1'b0;
      read_wait_early   <= 1'b0;
      rvalid_early      <= 1'b0;
    end else begin
      read_issued_early <= {expression};
      read_wait_early   <= read_issued_early;
      rvalid_early      <= read_wait_early;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait_early) begin
      rdata_early <= macro_dout;
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + copy.lstrip("\n") + tail)
