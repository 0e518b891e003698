#!/bin/bash
# Equivalence of a layout netlist with the RTL by eqcheck: equiv.sh FOLDER NETLIST SYNTHESIS_STAGES
# The scan outputs come off both sides and scan_en is held at 0, so the proof covers the mission function.
set -euo pipefail

folder=$1
netlist=$2
stages=$3
root=$(pwd)

# eqcheck refuses paths through symbolic links and inputs in its own folder
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"

libraries="$LIB_SLOW $ADDITIONAL_LIBS"
lib_flags=""
for lib in $libraries; do
    lib_flags="$lib_flags --lib $lib"
done

gatesyn ref --top "$DESIGN_TOP" $lib_flags --remove-port scan_out \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1

# A copy of the netlist in which scan_out is an inner wire
python3 - "$root/$netlist" "$folder/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("(")
end = text.index(");", start)
ports = [port.strip() for port in text[start + 1:end].split(",")]
head = text[:start + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output(\s*\[\d+:0\]\s*scan_out;)", r"\1wire\2", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(head + body)
PYTHON

cp -r "$root/$stages" "$folder/in/stages"
quoted=$(for lib in $libraries; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" \
    "$root/tools/eqcheck_job.yaml.in" > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: not proved (exit $status), see $folder/run.log" >&2
    exit 1
fi
echo "equivalence: proved"
