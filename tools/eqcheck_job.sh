#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck_job.sh : prove a netlist of the dispatcher equal to the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

usage="eqcheck_job.sh NETLIST.v|LAYOUT.def WORK_DIR [--scan] [--hints STAGES_DIR]"
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd -P)
netlist=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
scan=0
hints=""
while [ $# -gt 0 ]; do
  case "$1" in
    --scan)  scan=1 ;;
    --hints) hints=$(realpath -m "$2"); shift ;;
    *)       echo "$usage"; exit 2 ;;
  esac
  shift
done

if [ -n "$hints" ] && [ ! -f "$hints/hints.lec" ]; then
  echo "eqcheck_job: FAIL, no synthesis stages in $hints"
  exit 1
fi

rtl_list=$(realpath "${EQUIV_RTL_FILES:-$root/rtl/files.f}")
cell_libs=$(realpath "${EQUIV_CELL_LIBS:-$root/build/cells/SS.libs}")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
macros="fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64"
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real work folder with its inputs in in/.
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

libs=()
while read -r lib; do
  [ -n "$lib" ] && libs+=("$(realpath "$root/$lib")")
done < "$cell_libs"
for macro in $macros; do
  libs+=("$(realpath "$platform/lib/NLDM/$macro.lib")")
done

sources=()
while read -r source; do
  case "$source" in ''|'#'*|'//'*) continue ;; esac
  sources+=("$(dirname "$rtl_list")/$source")
done < "$rtl_list"

# ----------------------------------------------------------------------------
# Netlist, taken from the layout where a DEF is given
# ----------------------------------------------------------------------------

case "$netlist" in
  *.def)
    {
      echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
      for flavour in R L SL; do
        echo "read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
      done
      for macro in $macros; do
        echo "read_lef $platform/lef/$macro.lef"
      done
      echo "read_def $netlist"
      echo "write_verilog $work/in/netlist.v"
    } > write_netlist.tcl
    openroad -exit -no_splash -threads "$threads" write_netlist.tcl > write_netlist.log 2>&1
    ;;
  *)
    cp "$netlist" in/netlist.v
    ;;
esac

# Scan outputs are not compared: the RTL ties them off and the layout
# drives them from the chains.
ref_options=()
scan_keys=""
if [ $scan -eq 1 ]; then
  python3 - in/netlist.v <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\b\s*,?", "", text[:header_end]).rstrip().rstrip(",")
body = re.sub(r"^(\s*)output(\s+\[16:0\]\s+scan_out;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
open(path, "w").write(header + body)
PYTHON
  grep -q 'wire \[16:0\] scan_out;' in/netlist.v || { echo "eqcheck_job: scan_out not found in the netlist"; exit 4; }
  ref_options+=(--remove-port scan_out)
  scan_keys="constants: {scan_en: 0}"
fi

# ----------------------------------------------------------------------------
# Reference and job
# ----------------------------------------------------------------------------

gatesyn ref --top dispatcher $(printf -- '--lib %s ' "${libs[@]}") "${ref_options[@]}" \
  -o in/ref.v --findings in/ref_findings.txt "${sources[@]}" > ref.log 2>&1

hint_list=""
if [ -n "$hints" ]; then
  cp -r "$hints" in/stages
  hint_list="'in/stages'"
fi
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@SCAN@|$scan_keys|" -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$root/tools/eqcheck_job.yaml" > job.yaml

# ----------------------------------------------------------------------------
# Proof: only exit 0 passes
# ----------------------------------------------------------------------------

set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //' || true
if [ $status -ne 0 ]; then
  echo "eqcheck_job: FAIL, exit $status (see $work/eqcheck.out)"
  exit 1
fi
echo "eqcheck_job: PASS"
