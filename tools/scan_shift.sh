#!/usr/bin/env bash
# Scan shift test of the placed netlists in Poppy

set -u -o pipefail

cd "$(dirname "$0")/.."

POPPY=${POPPY:-poppy}
LAYPNR=${LAYPNR:-/usr/local/bin/laypnr}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
FLOW_BUILD=${SCAN_SHIFT_FLOW_BUILD:-build}
STAGE=${SCAN_SHIFT_STAGE:-3_place}
RUN_DIR=${SCAN_SHIFT_DIR:-build/scan_shift}
THREADS=${SCAN_SHIFT_THREADS:-4}
TIME_LIMIT=${SCAN_SHIFT_TIME_LIMIT:-1800}
PIPE_NETLIST=${SCAN_SHIFT_PIPE_NETLIST:-}
TOP_NETLIST=${SCAN_SHIFT_TOP_NETLIST:-}

fail() {
  echo "scan shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

mkdir -p "$RUN_DIR/netlists" "$RUN_DIR/cells"

# Write each level's netlist from the flow's database of the stage, unless a
# netlist is given
write_netlist() {
  local level=$1
  local netlist=$2
  local odb=$FLOW_BUILD/$level/results/asap7/$level/base/$STAGE.odb
  [ -f "$odb" ] || fail "no $odb: run the flow to $STAGE first"
  printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$odb")" "$(realpath -m "$netlist")" \
    > "$RUN_DIR/netlists/write_$level.tcl"
  echo "scan shift: writing $netlist from $odb"
  "$LAYPNR" -exit "$RUN_DIR/netlists/write_$level.tcl" > "$RUN_DIR/netlists/write_$level.log" 2>&1 \
    || fail "the router could not write $netlist, see $RUN_DIR/netlists/write_$level.log"
}
if [ -z "$PIPE_NETLIST" ]; then
  PIPE_NETLIST=$RUN_DIR/netlists/rce_pipe.v
  write_netlist rce_pipe "$PIPE_NETLIST"
fi
if [ -z "$TOP_NETLIST" ]; then
  TOP_NETLIST=$RUN_DIR/netlists/pampas_rce.v
  write_netlist pampas_rce "$TOP_NETLIST"
fi
[ -f "$PIPE_NETLIST" ] || fail "no netlist $PIPE_NETLIST"
[ -f "$TOP_NETLIST" ] || fail "no netlist $TOP_NETLIST"

# Copy the kit's cell models once for each threshold voltage in the netlists.
# The kit models only the R cells, and the L and SL cells behave the same.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
model_files=()
for model in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
  [ -f "$model" ] || fail "no cell model $model"
  for vt in L SL; do
    copy=$RUN_DIR/cells/$(basename "$model" .v)_$vt.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    model_files+=("$copy")
  done
done

# Trace every chain backwards from its scan_out through buffers, inverters,
# scan flops and partitions, and write index, flop count and inversion
python3 - "$PIPE_NETLIST" "$TOP_NETLIST" "$RUN_DIR" <<'EOF'
import re
import sys

pipe_path, top_path, run_dir = sys.argv[1:4]
OUTPUTS = {"Y", "QN", "GCLK", "L", "H", "CON", "SN"}


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_modules(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = {"outputs": set(), "instances": {}, "alias": {}}
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word == "output":
                width = re.match(r"output\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for port in width.group(3).split(","):
                    port = clean(port)
                    if width.group(1) is None:
                        module["outputs"].add(port)
                    else:
                        for bit in range(int(width.group(2)), int(width.group(1)) + 1):
                            module["outputs"].add(f"{port}[{bit}]")
                continue
            if word in ("input", "inout", "wire", "supply0", "supply1"):
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module["alias"][clean(left)] = clean(right)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [clean(bit) for bit in value.strip("{}").split(",")]
                    for position, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{position}]"] = bit
                elif value:
                    pins[pin.group(1)] = clean(value)
            module["instances"][clean(instance.group(2))] = (instance.group(1), pins)
        modules[match.group(1)] = module
    return modules


def drivers(module, modules):
    driven = {}
    for name, (cell, pins) in module["instances"].items():
        outputs = modules[cell]["outputs"] if cell in modules else OUTPUTS
        for pin, net in pins.items():
            if pin in outputs:
                driven.setdefault(net, []).append((name, pin))
    return driven


def trace(level, module, modules, partitions):
    driven = drivers(module, modules)
    flops = {name for name, (cell, _) in module["instances"].items() if cell.startswith("SDF")}
    ports = sorted(int(port[9:-1]) for port in module["outputs"] if port.startswith("scan_out["))
    seen = set()
    chains = []
    problems = []
    for index in ports:
        net = f"scan_out[{index}]"
        count = 0
        flip = False
        fault = None
        for _ in range(100000):
            net = module["alias"].get(net, net)
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    fault = f"starts at {net}"
                break
            sources = driven.get(net, [])
            if len(sources) != 1:
                fault = f"net {net} has {len(sources)} drivers"
                break
            name, pin = sources[0]
            cell, pins = module["instances"][name]
            if cell.startswith(("BUF", "HB", "CKBUF")):
                net = pins.get("A", "")
            elif cell.startswith(("INV", "CKINV")):
                flip = not flip
                net = pins.get("A", "")
            elif cell.startswith("SDF") and pin == "QN":
                if name in seen:
                    fault = f"meets {name} a second time"
                    break
                seen.add(name)
                count += 1
                flip = not flip
                net = pins.get("SI", "")
            elif cell in partitions and pin.startswith("scan_out["):
                bit = pin[9:-1]
                if (name, bit) in seen:
                    fault = f"passes {name} chain {bit} a second time"
                    break
                seen.add((name, bit))
                inner_count, inner_flip = partitions[cell][int(bit)]
                count += inner_count
                flip ^= inner_flip
                net = pins.get(f"scan_in[{bit}]", "")
            else:
                fault = f"reaches {name} ({cell}) at pin {pin}"
                break
            if not net:
                fault = f"is open at the input of {name}"
                break
        if fault:
            problems.append(f"chain {index} {fault} after {count} flops")
        chains.append((index, count, flip))
    missed = len(flops - seen)
    if missed:
        problems.append(f"{missed} of {len(flops)} scan flops are on no chain")
    return chains, problems, len(flops)


modules = read_modules(pipe_path)
modules.update(read_modules(top_path))
status = 0
partitions = {}
for level in ("rce_pipe", "pampas_rce"):
    if level not in modules:
        print(f"scan shift: no module {level} in the netlists")
        sys.exit(1)
    chains, problems, flop_count = trace(level, modules[level], modules, partitions)
    partitions[level] = {index: (count, flip) for index, count, flip in chains}
    total = sum(count for _, count, _ in chains)
    print(f"scan shift: {level}: {len(chains)} chains, {total} flops on them, {flop_count} scan flops in the level itself")
    for problem in problems:
        print(f"scan shift: {level}: {problem}")
        status = 1
    with open(f"{run_dir}/chains_{level}.txt", "w") as out:
        for index, count, flip in chains:
            out.write(f"{index} {count} {int(flip)}\n")
sys.exit(status)
EOF
trace_status=$?
[ -f "$RUN_DIR/chains_rce_pipe.txt" ] && [ -f "$RUN_DIR/chains_pampas_rce.txt" ] \
  || fail "the chains could not be traced"

# Simulate each level in four states, the top with the partition's netlist
passed=0
failed=0
for level in rce_pipe pampas_rce; do
  files=$RUN_DIR/files_$level.f
  log=$RUN_DIR/$level.log
  printf '%s\n' "${model_files[@]}" tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
    "$PIPE_NETLIST" > "$files"
  defines=()
  if [ "$level" = pampas_rce ]; then
    echo "$TOP_NETLIST" >> "$files"
    defines=(+define+SCAN_SHIFT_TOP)
  fi
  echo tb/scan_shift_tb.sv >> "$files"
  command=("$POPPY" sim --timescale 1ns/1ps -nospecify -f "$files" "${defines[@]}" --top scan_shift_tb
    --threads "$THREADS" --build-threads "$THREADS" "+chains=$RUN_DIR/chains_$level.txt")
  echo "scan shift: $level: ${command[*]}"
  echo "scan shift: $level: log in $log, limit $TIME_LIMIT s"
  start=$SECONDS
  timeout --kill-after=30 "$TIME_LIMIT" "${command[@]}" > "$log" 2>&1
  status=$?
  grep '^scan shift: \|passed, .* failed$' "$log"
  if [ "$status" -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$log"; then
    echo "scan shift: $level passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    [ "$status" -eq 124 ] || [ "$status" -eq 137 ] && echo "scan shift: $level: no result within $TIME_LIMIT s"
    tail -n 5 "$log"
    echo "scan shift: $level failed after $((SECONDS - start)) s, exit status $status"
    failed=$((failed + 1))
  fi
done

if [ "$trace_status" -ne 0 ]; then
  echo "scan shift: the chain trace found faults"
  failed=$((failed + 1))
fi
echo "scan shift: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
