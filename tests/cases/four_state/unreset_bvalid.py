import re
import sys

source, copy = sys.argv[1:]
text = open(source).read()

# The response channel's reset branch loses its clear of bvalid.
pattern = re.compile(r"(if \(!reset_n\) begin\n)(\s*bvalid\s*<= 1'b0;\n)")
patched, count = pattern.subn(r"\1", text)
if count != 1:
    sys.exit(f"{source}: found {count} resets of bvalid, expected 1")

open(copy, "w").write(patched)
