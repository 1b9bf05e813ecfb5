import sys

# The kit's extraction rules are nominal only. Sign-off takes the slow
# corner's capacitance 1.12 times and the fast corner's 0.88 times theirs,
# by the capacitance unit, and each view does the same so that it equals
# sign-off's own.
source, target, factor = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
if "*D_NET" not in text:
    sys.exit(f"corner_spef: no net in {source}")
if text.count("*C_UNIT 1 PF") != 1:
    sys.exit(f"corner_spef: {source} has no capacitance unit of 1 PF")
with open(target, "w") as writer:
    writer.write(text.replace("*C_UNIT 1 PF", f"*C_UNIT {factor} PF", 1))
print(f"corner_spef: {target} at {factor} PF")
