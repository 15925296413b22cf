#!/usr/bin/env python3
# the copy keeps the APB side and adds the checks on every address that a command can take
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

checks = """
  always @* begin
    if (req_addr[15]) begin
      assert ({1'b0, req_addr[12:9]} < 5'(LANES * 4));
    end
    if (addr_q[15]) begin
      assert ({1'b0, addr_q[12:9]} < 5'(LANES * 4));
    end
    if (cmd_valid) begin
      assert (cmd_data[71:68] == OP_WRITE || cmd_data[71:68] == OP_READ);
      assert ({1'b0, cmd_data[67:64]} < 5'(LANES * 4));
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks.lstrip("\n") + tail)
