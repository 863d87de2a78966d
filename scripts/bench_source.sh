#!/bin/sh
# Copy of rtl/ and of tb/ with the project's testbench patch, and its own design.json
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/bench_source}
tb_patch=${BENCH_TB_PATCH:-testbench/testbench.patch}
rtl_patch=${BENCH_RTL_PATCH:-none}

give_up() {
    echo "BENCH SOURCE FAIL: $1" >&2
    exit 1
}

for file in design.json "$tb_patch"; do
    [ -f "$file" ] || give_up "missing $file"
done
[ "$rtl_patch" = none ] || [ -f "$rtl_patch" ] || give_up "missing $rtl_patch"
case "$out" in
    /* | ../* | . | "") give_up "the copy must lie inside the repository, as a relative path such as build/bench_source" ;;
esac

data=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("data") or []))') \
    || give_up "no bench table in design.json"

# Fresh copy, so that a file dropped from rtl/ or tb/ drops here too
rm -rf "$out"
mkdir -p "$out"

apply() {
    patch --batch --forward --fuzz=0 -d "$out" -p1 < "$1" > "$out/$2_patch.log" 2>&1 || {
        cat "$out/$2_patch.log" >&2
        give_up "$1 does not apply to $2/"
    }
}

# An RTL patch (a fault case) is applied before tb/ is copied, so that it can only change rtl/
cp -r rtl "$out/rtl"
[ "$rtl_patch" = none ] || apply "$rtl_patch" rtl
cp -r tb "$out/tb"
apply "$tb_patch" tb
for path in $data; do
    mkdir -p "$out/$(dirname "$path")"
    cp -r "$path" "$out/$path"
done

# Paths in design.json are taken from the project's root, so those in the copied
# trees get the copy's folder in front; spec, flow and constraints stay the root's.
python3 - "$out" $data <<'PYTHON'
import json, sys

out, data = sys.argv[1], sys.argv[2:]
design = json.load(open("design.json"))


def moved(path):
    if path.split("/")[0] in ("rtl", "tb") or path in data:
        return f"{out}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key) or []]
if design.get("model"):
    design["model"] = moved(design["model"])

with open(f"{out}/design.json.new", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PYTHON

for file in $(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
        "$out/design.json.new"); do
    [ -s "$file" ] || give_up "$file is missing from the copy"
done
mv "$out/design.json.new" "$out/design.json"
echo "BENCH SOURCE: $out with $tb_patch, RTL patch $rtl_patch"
