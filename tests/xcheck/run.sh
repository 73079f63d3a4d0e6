#!/bin/bash
# four-state simulation of sic_top: no control output may be unknown after reset
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/bench/xcheck}
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$build"
cd "$root"

files=${XCHECK_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
# Icarus wants the model's memory declared before its first use, and its access prints are noise here,
# so the models are run from an edited copy in the build folder
macros=""
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  awk '/^reg \[DATA_WIDTH-1:0\] +mem/ { next }
       { sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); print }
       /^  output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
    "$pdk/sky130_sram_macros/verilog/$macro.v" > "$build/$macro.v"
  macros="$macros $build/$macro.v"
done
cells="$pdk/sky130_fd_sc_hd/verilog/primitives.v $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"

# Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates it first. Registers keep no
# initial value, so they start unknown as in the RTL.
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v $macros
  read_slang $files --top sic_top
  hierarchy -top sic_top
  proc
  opt_clean
  bwmuxmap
  write_verilog -noattr $build/sic_top_elab.v" > /dev/null 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/elaborate.log"
  echo "XCHECK FAIL: the RTL does not elaborate"
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s sic_xcheck_tb -o "$build/xcheck.vvp" \
  $cells $macros "$build/sic_top_elab.v" tests/xcheck/sic_xcheck_tb.v > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/compile.log"
  echo "XCHECK FAIL: the elaborated design does not compile under Icarus"
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
grep -E "^(MISS|xcheck|XCHECK)" "$build/run.log"
grep -q "^XCHECK PASS" "$build/run.log"
