#!/usr/bin/env bash
# Equivalence of the partition's netlist and its RTL

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST STAGES WORK (WORK is emptied first)"
  exit 2
fi
netlist=$1
stages=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL_S:-1800}

# Check the inputs before anything is removed
for path in "$netlist" "$stages"; do
  if [ ! -e "$path" ]; then
    echo "eqcheck: missing $path"
    exit 1
  fi
done

# Refuse a netlist built before a change of its sources, whose difference
# would be the change and not the flow's
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("'"$root"'/designs/wmb_bank.json"))["files"]))')
for source in "${sources[@]}"; do
  if [ "$root/$source" -nt "$netlist" ]; then
    echo "eqcheck: $source is newer than $netlist; rebuild the netlist first"
    exit 1
  fi
done

# Work in the real folder, with the inputs one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"
mkdir -p "$work/in"
cd "$root"

# List the libraries of every threshold voltage, the SRAM last
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_64x64.lib")

# Write the reference without the scan outputs, which layout rewires
echo "eqcheck: reference of wmb_bank"
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
"${SYNTH:-gatesyn}" ref --top wmb_bank "${lib_words[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 || {
  tail -20 "$work/reference.log"
  echo "eqcheck: the reference failed"
  exit 1
}

# Copy the netlist without its scan outputs, and the synthesis stages
python3 tools/eqcheck/drop_port.py wmb_bank scan_out "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Fill in the job
quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  tools/eqcheck/wmb_bank.yaml > "$work/job.yaml"

# Run; only exit 0 is a proof. The time-out stops a run that overstays its
# own budget, and counts as no answer.
echo "eqcheck: $netlist against the RTL in $work"
cd "$work"
set +e
timeout --kill-after=60 $((wall + 300)) "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1
code=$?
set -e
tail -8 eqcheck.log
if [ $code -eq 124 ] || [ $code -eq 137 ]; then
  echo "eqcheck: stopped after $((wall + 300)) s without a verdict"
  exit 2
fi

# Accept a proof only where the candidate lost no cells but its tap, filler
# and decap cells, which have no logic
if [ $code -eq 0 ]; then
  taps=$(grep -cE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_' in/netlist.v || true)
  dropped=$(grep -o 'instances dropped: [0-9]* in the golden, [0-9]* in the candidate' eqcheck.log | tail -1 | tr -cd '0-9 ' | xargs)
  if [ -z "$dropped" ]; then
    dropped="0 0"
  fi
  read -r golden_dropped candidate_dropped <<< "$dropped"
  if [ "$golden_dropped" -ne 0 ] || [ "$candidate_dropped" -ne "$taps" ]; then
    echo "eqcheck: $golden_dropped reference and $candidate_dropped netlist instances were dropped, against $taps physical cells"
    exit 1
  fi
  echo "eqcheck: $candidate_dropped physical cells dropped from the netlist, nothing else"
fi
echo "eqcheck: exit $code"
exit $code
