#!/usr/bin/env python3
# the copy keeps the loop unit and asserts that the correction read of a starting service
# always finds the queue memory free, so that it is granted in the cycle it is asked for
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text = re.sub(r"\n\s*\w+ : assert property \(.*?\);\n", "\n", text, flags=re.S)

checks = """
  always @* begin
    if (rst_n) begin
      assert (!service_read_now || corr_free);
"""
# a loop unit that still has the retry register must never set it
if re.search(r"\bservice_read_wanted\b", text):
    checks += "      assert (!service_read_wanted);\n"
checks += """    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks.lstrip("\n") + tail)
