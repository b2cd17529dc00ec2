#!/usr/bin/env bash
# Usage: scripts/four_state.sh [SOURCE_ROOT [BUILD_DIR]]
# SOURCE_ROOT holds the rtl/ to translate (default: this checkout).
set -euo pipefail
cd "$(dirname "$0")/.."

source_root=$(realpath "${1:-.}")
build=${2:-build/four_state}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

for tool in yosys yosys-config iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "four_state: $tool not found"
    exit 1
  fi
done
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
simlib=$(yosys-config --datdir)/simlib.v
memories=$(ls tb/models/*.sv)
for file in "$cell_model" "$cell_liberty" "$simlib" $memories tb/fourstate/four_state_tb.sv; do
  if [[ ! -e $file ]]; then
    echo "four_state: $file not found"
    exit 1
  fi
done

# RTL FILES
# In the order of the design description, from the source root.
rtl=$(python3 - "$source_root" <<'EOF'
import glob, json, sys
root = sys.argv[1]
design = json.load(open("designs/cabac_array.json"))
for pattern in design["files"]:
    matches = sorted(glob.glob(f"{root}/{pattern}"))
    if not matches:
        sys.exit(f"four_state: no file matches {pattern}")
    print("\n".join(matches))
EOF
)

# Each product is kept while a digest of its inputs is unchanged.
digest() {
  { yosys -V; iverilog -V 2>&1 | head -1; for file in "$@"; do echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1
}

# TRANSLATION
# Icarus cannot read the SystemVerilog RTL, so Yosys writes it out as plain Verilog after proc,
# without any mapping. The clock gate cell and the SRAMs stay black boxes here and get their
# models in the simulation.
translated=$build/cabac_array_rtl.v
stamp=$(digest $rtl $memories "$cell_liberty" scripts/four_state.sh)
if [[ ! -e $translated || ! -e $translated.sha256 || $(cat "$translated.sha256") != "$stamp" ]]; then
  rm -f "$translated" "$translated.sha256"
  cat > "$build/translate.ys" <<EOF
read_liberty -lib $cell_liberty
read_verilog -sv -lib $(echo $memories)
read_slang --top cabac_array $(echo $rtl)
hierarchy -top cabac_array
proc
opt_clean
write_verilog -noattr $translated
EOF
  echo "four_state: translating the RTL"
  if ! yosys -q -l "$build/translate.log" -s "$build/translate.ys" > /dev/null; then
    echo "four_state: translation failed, see $build/translate.log"
    exit 1
  fi
  echo "$stamp" > "$translated.sha256"
fi

# COMPILE
bench=$build/four_state.vvp
stamp=$(digest "$translated" $memories "$cell_model" "$simlib" tb/fourstate/four_state_tb.sv)
if [[ ! -e $bench || ! -e $bench.sha256 || $(cat "$bench.sha256") != "$stamp" ]]; then
  rm -f "$bench" "$bench.sha256"
  echo "four_state: compiling"
  # The kit's models warn about edge-sensitive ifnone paths, which only matter with timing.
  if ! iverilog -g2012 -s four_state_tb -o "$bench" "$translated" $memories "$cell_model" "$simlib" \
      tb/fourstate/four_state_tb.sv > "$build/compile.log" 2>&1; then
    grep -v ifnone "$build/compile.log" | head -20
    echo "four_state: compilation failed, see $build/compile.log"
    exit 1
  fi
  echo "$stamp" > "$bench.sha256"
fi

# RUN
log=$build/four_state.log
start=$(date +%s)
status=0
timeout 3600 vvp -n "$bench" +case=tests/cases/small > "$log" 2>&1 || status=$?
echo "four_state: simulation took $(( $(date +%s) - start )) s"
grep -E '^(SLICE|SUMMARY|UNKNOWN|ERROR)' "$log" | head -50 || true
if (( status != 0 )); then
  echo "four_state: vvp ended with status $status, see $log"
  exit 1
fi
if [[ $(grep -c '^FOUR-STATE ' "$log") != 1 ]] || ! grep -q '^FOUR-STATE PASS$' "$log"; then
  echo "four_state: FAIL, see $log"
  exit 1
fi
echo "four_state: PASS"
