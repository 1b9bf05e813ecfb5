import re
import sys

# The kit's extraction rules are nominal only, and sign-off takes the slow
# corner's capacitance 1.12 times and the fast corner's 0.88 times theirs.
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
number = re.compile(r"(\S+)(\s*)$")
in_cap = False
scaled = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            line = f"*D_NET {name} {float(total) * factor:.6g}\n"
            in_cap = False
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        writer.write(line)
if scaled == 0:
    sys.exit(f"scale_spef: no capacitance in {source}")
print(f"scale_spef: {scaled} capacitances times {factor} in {target}")
