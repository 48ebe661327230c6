#!/bin/bash
# ==============================================================================
# x_check.sh : four-state Icarus check of the outputs after reset
# ==============================================================================
# Without an argument the RTL is checked. "netlist PATH" checks the netlist
# of a database (.odb) or a netlist file (.v), the routed database by
# default. The clean run must pass, and a run with unknown receive samples
# must fail, so the check is seen to catch an unknown output every time it
# runs.

set -u

# Fillers, decaps and taps have no function and no simulation model, so the
# written netlist leaves them out
physical_only='foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst } }'
root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-rtl}
build=$(realpath -ms "${X_CHECK_BUILD:-$root/build/x_check}")
# The sources of the release under check: the project, or the ECO's patched copy
src=$(realpath -ms "${X_CHECK_SRC:-$root}")
kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${X_CHECK_TIMEOUT:-1800}

fail() {
  echo "x_check: $*"
  echo "X_CHECK FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v timeout > /dev/null || fail "timeout not found"
for group in AO INVBUF OA SIMPLE SEQ; do
  ls "$kit_dir"/asap7sc7p5t_${group}_RVT_*.v > /dev/null 2>&1 || fail "kit $group cell models not found in $kit_dir"
done
case $mode in
  rtl)
    ;;
  netlist)
    design=$(realpath -ms "${2:-$root/build/flow/results/asap7/txnc/base/6_final.odb}")
    build=$build/netlist
    [ -f "$design" ] || fail "$design not found"
    ;;
  *)
    fail "unknown mode $mode, rtl or netlist expected"
    ;;
esac
mkdir -p "$build"
cd "$root"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

if [ "$mode" = rtl ]; then

  # Packages first, then the design, the macro models and the clock-gate cell
  packages=$(ls "$src"/rtl/*_pkg.sv 2>/dev/null)
  sources="$packages $(ls "$src"/rtl/*.sv "$src"/rtl/mem/*.sv "$src"/rtl/mem/model/*.sv | grep -v '_pkg\.sv$')"
  sources="$sources $kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"

else

  # Netlist written from the database
  case $design in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      printf 'read_db %s\n%s\nwrite_verilog %s\n' "$design" "$physical_only" "$build/txnc.v" > "$build/write_netlist.tcl"
      timeout 600 openroad -no_splash -no_init -threads 1 -exit "$build/write_netlist.tcl" \
        > "$build/write_netlist.log" 2>&1 || fail "netlist not written from $design, see $build/write_netlist.log"
      ;;
    *.v)
      cp "$design" "$build/txnc.v"
      ;;
    *)
      fail "$design is neither a database nor a netlist"
      ;;
  esac
  echo "x_check: netlist of $design"

  # The kit has RVT models only. The LVT and SLVT cells have the same
  # function, so the models are renamed for each flavour. Every flop output
  # gets 10 ps, because in a zero-delay simulation a flop behind a deeper
  # clock tree would otherwise sample its neighbour's new value. The timing
  # sections go, since Icarus runs no timing checks and their condition gates
  # nearly double the run time, and the delayed inputs become the pins.
  (
    for flavour in R L SL; do
      for group in AO INVBUF OA SIMPLE SEQ; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$kit_dir"/asap7sc7p5t_${group}_RVT_*.v |
          awk '/^[ \t]*\/\/ Timing/ { timing = 1 }
               timing && /endmodule/ { exit 1 }
               timing { if (/endspecify/) timing = 0; next }
               { gsub(/delayed_/, ""); print }' || exit 1
      done
    done
    cat "$kit_dir/empty.v"
  ) > "$build/cells.v" || fail "kit cell models not prepared"
  sources="$build/cells.v $build/txnc.v $(ls "$src"/rtl/mem/model/*.sv)"

fi

# With X_CHECK_PROBE=1 the clean run also names every register of the
# netlist that is still unknown at its end
roots="-s txnc_x_check_tb"
if [ "${X_CHECK_PROBE:-0}" = 1 ]; then
  [ "$mode" = netlist ] || fail "the probe needs a netlist"
  python3 "$root/scripts/x_probe.py" "$build/txnc.v" txnc "$build/x_probe.v" || fail "probe not written"
  sources="$sources $build/x_probe.v"
  roots="$roots -s txnc_x_probe"
fi

iverilog -g2012 -o "$build/x_check.vvp" $roots $sources "$src"/tb/txnc_x_check_tb.sv \
  > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry:\|Timing checks are not supported" "$build/compile.log" | head -20
  fail "$mode does not compile"
fi

# ------------------------------------------------------------------------------
# Clean run and run with unknown receive samples, side by side
# ------------------------------------------------------------------------------

start=$(date +%s)
timeout "$limit" vvp -n "$build/x_check.vvp" > "$build/clean.log" 2>&1 &
clean_job=$!
timeout "$limit" vvp -n "$build/x_check.vvp" +fault=xinput > "$build/fault.log" 2>&1 &
fault_job=$!
wait $clean_job
clean_status=$?
wait $fault_job
fault_status=$?
[ $clean_status -ne 124 ] && [ $fault_status -ne 124 ] || fail "$mode run timed out after $limit s"
seconds=$(($(date +%s) - start))

grep "^X_CHECK" "$build/clean.log"
if [ "${X_CHECK_PROBE:-0}" = 1 ]; then
  grep -q "^X_PROBE [0-9]* of" "$build/clean.log" || fail "probe gave no count"
  grep "^X_PROBE" "$build/clean.log" > "$build/probe.txt"
  tail -n 1 "$build/probe.txt"
fi
clean=$(grep -v "^X_PROBE" "$build/clean.log" | tail -n 5 | grep -c "^X_CHECK PASS$")
faulty=$(grep -c "^X_CHECK FAIL$" "$build/fault.log")
echo "x_check: the run with unknown rx_i $([ "$faulty" -eq 1 ] && echo failed as it must || echo was not caught)"
echo "x_check: $mode, $seconds s"

if [ "$clean" -eq 1 ] && [ "$faulty" -eq 1 ]; then
  echo "X_CHECK PASS"
  exit 0
fi
echo "X_CHECK FAIL"
exit 1
