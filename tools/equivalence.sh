#!/usr/bin/env bash
set -euo pipefail

netlist=$1
folder=$2
shift 2
top=${TOP:-bormio_cmp}
threads=${THREADS:-4}
wall_s=${EQUIVALENCE_WALL_S:-1800}
stages=${EQUIVALENCE_STAGES:-}
scan=${EQUIVALENCE_SCAN:-0}
tools_dir=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real path of the folder and reads everything from in/ below it.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

# CANDIDATE
# With scan the chain outputs have no counterpart in the RTL, so they are taken off both designs
# and scan_en is held low.
if [ "$scan" = 1 ]; then
  python3 "$tools_dir/remove_ports.py" --top "$top" --port scan_out "$netlist" "$work/in/net.v"
  remove_port=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
else
  cp "$netlist" "$work/in/net.v"
  remove_port=()
  constants=""
fi

# HINTS
# The stages of the synthesis run guide the search and are not trusted, so a stale folder costs
# time but cannot make a pass. They are hard-linked where the file system allows, being large.
hints=""
if [ -n "$stages" ] && [ -f "$stages/hints.lec" ]; then
  cp -al "$stages" "$work/in/stages" 2>/dev/null || cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  stages=""
fi

# REFERENCE
# A design revision's defines reach the reference's RTL.
defines=()
for define in ${EQUIVALENCE_DEFINES:-}; do
  defines+=(-D "$define")
done
libraries=("$LIB_SLOW" $SRAM_LIBS)
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_port[@]}" --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${defines[@]}" "$@" > "$work/ref.log" 2>&1

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
fill=(-e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|")
optional() {
  if [ -n "$2" ]; then
    fill+=(-e "s|@$1@|$2|")
  else
    fill+=(-e "/^@$1@\$/d")
  fi
}
optional CONSTANTS "$constants"
optional HINTS "$hints"
sed "${fill[@]}" "$tools_dir/eqcheck_job.yaml.in" > "$work/job.yaml"

# PROOF
netlist_sha=$(sha256sum "$netlist" | cut -d' ' -f1)
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -m1 -o 'Verdict: .*' eqcheck.out || echo "Verdict: none (exit $status)")
{
  echo "netlist  $netlist"
  echo "sha256   $netlist_sha"
  echo "hints    ${stages:-none}"
  echo "scan     $scan"
  echo "seconds  $seconds"
  echo "exit     $status"
  echo "$verdict"
} | tee summary.txt
exit "$status"
