#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${XCHECK_BUILD:-build/xcheck}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || rtl=""

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

# Compiles and runs the bench on the copy in one folder. Returns 0 on a pass, 1 on a
# fail and 2 when the bench did not compile or did not finish with one verdict.
simulate() {
  local folder=$build/$1
  local files=${rtl//rtl\//$folder/}

  # The kit's cell models are read as libraries, so only the clock gate and the two
  # cells of the clock mux are taken from them.
  if ! iverilog -g2012 -s xcheck_tb -o "$folder/xcheck.vvp" tests/xcheck/xcheck_tb.sv $files models/*.v \
      -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
      -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$folder/compile.log" 2>&1; then
    grep -v 'sorry:' "$folder/compile.log" | head -20
    echo "$1: did not compile, see $folder/compile.log"
    return 2
  fi

  timeout 300 vvp -n "$folder/xcheck.vvp" > "$folder/run.log" 2>&1
  local status=$?
  sed -n '/^output /,/^cycles checked/p' "$folder/run.log"
  local verdict
  verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$folder/run.log")
  if [[ $status -ne 0 || $(grep -c . <<< "$verdict") -ne 1 ]]; then
    echo "$1: did not finish (vvp status $status), see $folder/run.log"
    return 2
  fi
  echo "$1: ${verdict#XCHECK }"
  [[ $verdict == "XCHECK PASS"* ]]
}

[[ -n $rtl ]] || fail "no RTL files in design.json"
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# COPY OF THE RTL
# Icarus 13 cannot elaborate a loop variable that indexes a packed array ahead of a
# further select in always_comb, which the tag table does in two blocks. Those loops
# are unrolled in the copy, and yosys proves the copy equivalent to the source.
rm -rf "$build"
mkdir -p "$build/design" "$build/broken"
cp $rtl "$build/design/"
python3 tests/xcheck/unroll_loops.py rtl/rxtl_tag_table.sv "$build/design/rxtl_tag_table.sv" \
  || fail "the tag table loops could not be unrolled"

tag_files="rtl/rxtl_pkg.sv rtl/rxtl_rf_128x64.sv models/fakeregfile_128x64.v"
yosys -q -l "$build/unroll_equiv.log" -p "
  read_slang --top rxtl_tag_table --blackboxed-module rxtl_rf_128x64 $tag_files rtl/rxtl_tag_table.sv
  proc
  memory_map
  rename rxtl_tag_table gold
  design -stash gold
  read_slang --top rxtl_tag_table --blackboxed-module rxtl_rf_128x64 $tag_files $build/design/rxtl_tag_table.sv
  proc
  memory_map
  rename rxtl_tag_table gate
  design -stash gate
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple
  equiv_status -assert" > /dev/null 2>&1 \
  || fail "the unrolled tag table is not proven equivalent, see $build/unroll_equiv.log"
grep -m1 -E 'Of those cells' "$build/unroll_equiv.log" | sed 's/^ */unrolled tag table: /'

# BROKEN COPY
# The reset of eg_valid is removed. eg_ready is low at first, so the register keeps
# its unknown value and the bench must fail on it.
cp "$build"/design/*.sv "$build/broken/"
sed -i "/^      eg_valid <= 1'b0;$/d" "$build/broken/rxtl_egress_fifo.sv"
removed=$(diff "$build/design/rxtl_egress_fifo.sv" "$build/broken/rxtl_egress_fifo.sv" | grep -c '^<')
[[ $removed -eq 1 ]] || fail "the broken copy removed $removed lines instead of the eg_valid reset"

# RUNS
echo "--- design"
simulate design
design=$?
echo "--- broken copy without the eg_valid reset"
simulate broken
broken=$?

[[ $design -ne 2 ]] || fail "the design run did not compile or finish"
[[ $broken -ne 2 ]] || fail "the broken copy did not compile or finish"
grep -q ' eg_valid is unknown' "$build/broken/run.log" && [[ $broken -eq 1 ]] \
  || fail "the copy without the eg_valid reset was not caught"
[[ $design -eq 0 ]] || fail "control outputs unknown after reset or transfers missing, see the tables above"
echo "XCHECK PASS no control output unknown after reset, every transfer made, broken copy caught, ${SECONDS} s"
