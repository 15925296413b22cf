#!/usr/bin/env python3
# The golden loop unit for the proof against a release that still has the correction read's
# retry. corr_read_grant.sh proves on that release that the read of a starting service always
# finds the memory free and that the retry register stays 0, so the copy holds the register
# at 0 and grants the read without the test. A release without the retry is left as it is.
import sys

path = sys.argv[1]
text = open(path).read()

if "service_read_wanted" in text:
    changes = [
        ("      service_read_wanted <= service_read_now && !corr_grant_read;\n",
         "      service_read_wanted <= 1'b0;\n"),
        ("  assign corr_grant_read   = service_read_now && corr_free;\n",
         "  assign corr_grant_read   = service_read_now;\n"),
    ]
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"{path}: expected one line '{old.strip()}'")
        text = text.replace(old, new)
    open(path, "w").write(text)
