import re
import sys

# Release 1.4's transmit intake: the replay buffer's exactly-full guard is off again in the top level.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"\.FULL_GUARD\s*\(1'b1\)", ".FULL_GUARD    (1'b0)", text)
if count != 1:
    sys.exit(f"drop_full_guard: {count} guards set in {path}, expected 1")
with open(path, "w") as handle:
    handle.write(text)
