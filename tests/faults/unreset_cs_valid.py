# deliberate test bug: the reset of cs_valid is removed, so the port is unknown while the core is in reset.
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "rtl/xtc_subtractor.sv"
with open(path) as handle:
    lines = handle.readlines()
targets = [index for index, line in enumerate(lines) if line.split() == ["cs_valid", "<=", "1'b0;"]]
if len(targets) != 1:
    sys.exit(f"{path}: {len(targets)} reset assignments of cs_valid, expected exactly one")
del lines[targets[0]]
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"{path}: cs_valid reset removed")
