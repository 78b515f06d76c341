#!/bin/sh
# Usage: run_xstate.sh RTL_DIR WORK_DIR NAME [PLUSARGS], from the repository root.
set -u
rtl=$1
work=$2
name=$3
plusargs=${4:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"

rm -rf "$work"
mkdir -p "$work"
files=$(python3 -c 'import json, os, sys; print(" ".join(sys.argv[1] + "/" + os.path.basename(f) for f in json.load(open("tests/cases/pktbuf/design.json"))["files"]))' "$rtl")

# Icarus on the RTL resolves an unknown condition to the else branch. Yosys's proc turns every
# branch into a multiplexer, which passes an unknown select on as gates do, so the block is also
# simulated in that form.
if ! yosys -q -p "read_verilog -sv -DFUNCTIONAL $files; hierarchy -top pktbuf; proc; opt_clean; write_verilog -noattr $work/pktbuf_proc.v" \
     >"$work/yosys.log" 2>&1; then
  echo "FAIL  $name: Yosys, see $work/yosys.log"
  exit 1
fi

status=0
for form in rtl proc; do
  if [ $form = rtl ]; then sources=$files; else sources=$work/pktbuf_proc.v; fi
  if ! iverilog -g2012 -DFUNCTIONAL -s pktbuf_xstate_tb -o "$work/$form.vvp" tests/cases/pktbuf/tb/pktbuf_xstate_tb.sv \
       $sources $models >"$work/$form.build.log" 2>&1; then
    echo "FAIL  $name, $form: Icarus build, see $work/$form.build.log"
    status=1
    continue
  fi
  timeout 120 vvp -n "$work/$form.vvp" $plusargs >"$work/$form.sim.log" 2>&1
  grep '^ERROR' "$work/$form.sim.log" | head -n 10
  # vvp reports the $finish call after the bench's last line.
  if [ "$(grep -v 'finish called at' "$work/$form.sim.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|^ERROR' "$work/$form.sim.log"; then
    echo "pass  $name, $form"
  else
    echo "FAIL  $name, $form (see $work/$form.sim.log)"
    status=1
  fi
done
exit $status
