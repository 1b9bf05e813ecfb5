import re
import sys

# A hand-off text view names the script that wrote it in its first line. The
# writer's own banner and its list of the session's libraries are dropped,
# and so is the library of a driving cell, so that the constraints read at
# every corner.
source, target, generator = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
if not text.strip():
    sys.exit(f"stamp: {source} is empty")
lines = [line for line in text.splitlines(keepends=True)
         if not re.match(r"\s*(#|/\*)\s*(generated-by|libraries):", line)]
if target.endswith(".sdc"):
    lines = [re.sub(r"^(set_driving_cell.*?) -library \S+", r"\1", line) for line in lines]
if target.endswith(".lib"):
    head = f"/* {generator} */\n"
else:
    head = f"# {generator}\n"
with open(target, "w") as writer:
    writer.write(head + "".join(lines))
