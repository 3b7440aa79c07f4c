#!/usr/bin/env bash
# Flat timing run

set -u -o pipefail

usage() {
  cat <<EOF
usage: $0 [--outline base|narrow] [--build DIR] [--out DIR] [--threads N]
          [--timeout SECONDS] [--placed-estimate] rce_pipe|pampas_rce

Times one level flat at the slow and the fast corner in both modes, from the
final netlists and SPEF files of the flow. pampas_rce links its eight
partitions to the final netlist of rce_pipe. PNR_EXE names the router
(default openroad).

  --placed-estimate  let a top without a final netlist and SPEF be timed from
                     its latest placed stage, with estimated wires
EOF
  exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
build=$project/build
outline=base
out=
threads=2
timeout_s=1800
estimate=0
level=

while [ $# -gt 0 ]; do
  case $1 in
    --outline) outline=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    --placed-estimate) estimate=1; shift ;;
    rce_pipe|pampas_rce) level=$1; shift ;;
    *) usage ;;
  esac
done
[ -n "$level" ] || usage
case $outline in base|narrow) ;; *) usage ;; esac

pnr=${PNR_EXE:-openroad}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${out:-$build/flat/$level-$outline}
mkdir -p "$out"
log=$out/flat_timing.log

fail() {
  echo "FAIL $1: $2"
  echo "flat_timing: 0 passed, 1 failed"
  exit 1
}

results() {
  local work=$build/$1
  [ "$outline" = narrow ] && work=$build/narrow/$1
  echo "$work/results/asap7/$1/$outline"
}

command -v "$pnr" > /dev/null || fail inputs "no router command '$pnr'"

pipe=$(results rce_pipe)
export FLAT_TOP=$level
export FLAT_OUT=$out
export FLAT_MODES="func $project/constraints/$level.func.sdc shift $project/constraints/$level.shift.sdc"
export FLAT_ESTIMATE=0

if [ "$level" = rce_pipe ]; then
  export FLAT_NETLISTS=$pipe/6_final.v
  export FLAT_TOP_SPEF=$pipe/6_final.spef
else
  top=$(results pampas_rce)
  export FLAT_BLOCK=rce_pipe
  export FLAT_BLOCK_SPEF=$pipe/6_final.spef
  export FLAT_INSTANCES="u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5 u_pipe6 u_pipe7"

  if [ -f "$top/6_final.v" ] && [ -f "$top/6_final.spef" ]; then
    export FLAT_NETLISTS="$top/6_final.v $pipe/6_final.v"
    export FLAT_TOP_SPEF=$top/6_final.spef
  else
    stage=
    for candidate in 5_route 5_1_grt 4_cts 3_place; do
      if [ -f "$top/$candidate.odb" ]; then
        stage=$candidate
        break
      fi
    done
    [ "$estimate" = 1 ] || fail inputs "pampas_rce has no final netlist and SPEF in $top; the latest stage is ${stage:-none}, which --placed-estimate times with estimated wires"
    [ -n "$stage" ] || fail inputs "pampas_rce has no placed stage in $top"

    # Write the stage's netlist without physical cells, and its wires as estimated from placement
    echo "flat_timing: writing the netlist and estimated wires of pampas_rce $stage"
    cat > "$out/write_stage.tcl" <<'EOF'
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib* $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib] {
  read_liberty $file
}
read_db $::env(STAGE_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(STAGE_OUT).spef
EOF
    STAGE_DB=$top/$stage.odb STAGE_OUT=$out/pampas_rce_$stage \
      "$pnr" -no_init -threads "$threads" -exit "$out/write_stage.tcl" > "$out/write_stage.log" 2>&1 \
      || fail inputs "writing pampas_rce $stage failed, log in $out/write_stage.log"
    export FLAT_NETLISTS="$out/pampas_rce_$stage.v $pipe/6_final.v"
    export FLAT_TOP_SPEF=$out/pampas_rce_$stage.spef
    export FLAT_ESTIMATE=1
  fi
fi

echo "flat_timing: $level $outline, log in $log"
timeout "$timeout_s" "$pnr" -no_init -threads "$threads" -exit "$project/flow/flat_timing.tcl" 2>&1 \
  | tee "$log" | grep --line-buffered -E '^(PASS|FAIL|note|flat_timing)|ERROR|^Error'
status=${PIPESTATUS[0]}

if [ "$status" = 124 ]; then
  fail "$level timing" "no answer within $timeout_s s, log in $log"
fi
if ! grep -qE '^flat_timing: [0-9]+ passed, [0-9]+ failed$' "$log"; then
  fail "$level timing" "the router stopped with exit $status before its verdict, log in $log"
fi
if [ "$status" != 0 ]; then
  echo "flat_timing: $level $outline failed, figures in $out"
fi
exit "$status"
