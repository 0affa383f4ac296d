import sys
import tomllib

# the extra benches of a sign-off configuration, one line a run:
# top, files (comma-separated), plusargs
wanted = sys.argv[2].split(",") if len(sys.argv) > 2 and sys.argv[2] else None
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
found = set()
for bench in config.get("extra_bench", []):
    if wanted and bench["top"] not in wanted:
        continue
    found.add(bench["top"])
    for plusargs in bench["plusargs"]:
        print(f'{bench["top"]}\t{",".join(bench["files"])}\t{plusargs}')
missing = set(wanted or []) - found
if missing:
    sys.exit(f"no [[extra_bench]] with top {', '.join(sorted(missing))} in {sys.argv[1]}")
