import sys
import tomllib

# tables that the release 1.2 configuration repeats from the 1.1 core's, which it cannot include
shared = ["include", "mode", "timing", "macro", "inserted", "allow", "crossing"]

core, results = sys.argv[1:3]
with open(core, "rb") as handle:
    core_tables = tomllib.load(handle)
with open(results, "rb") as handle:
    results_tables = tomllib.load(handle)

differences = [name for name in shared if core_tables.get(name) != results_tables.get(name)]
missing = [name for name in shared if name not in core_tables]
for name in missing:
    print("FAIL %s has no %s" % (core, name))
for name in differences:
    print("FAIL %s differs from %s" % (name, core))
if missing or differences:
    sys.exit(1)
print("same_tables PASS: %s repeats %s of %s" % (results, ", ".join(shared), core))
