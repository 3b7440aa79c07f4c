#!/usr/bin/env bash
# Four-state reset check of Pampas-RCE in Poppy

set -u -o pipefail

cd "$(dirname "$0")/.."

POPPY=${POPPY:-poppy}
SEED=${XCHECK_SEED:-1}
TIME_LIMIT=${XCHECK_TIME_LIMIT:-600}
OVERRIDE=${XCHECK_RTL_OVERRIDE:-}
TOP=pampas_rce_xcheck

# pick the run folder
RUN_DIR=build/xcheck/rtl
if [ -n "$OVERRIDE" ]; then
  RUN_DIR=build/xcheck/override
fi
rm -rf "$RUN_DIR"
mkdir -p "$RUN_DIR"
LOG=$RUN_DIR/xcheck.log
FILES=$RUN_DIR/files.f

# list the sources, the package first
rtl_files=(rtl/rce_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rce_pkg.sv ] || rtl_files+=("$file")
done

# swap in the replacement files, each for the rtl file of the same name
for replacement in $OVERRIDE; do
  if [ ! -f "$replacement" ]; then
    echo "xcheck: replacement $replacement does not exist"
    echo "XCHECK FAIL"
    exit 1
  fi
  name=$(basename "$replacement")
  found=0
  for i in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$i]}" = "rtl/$name" ]; then
      rtl_files[$i]=$replacement
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "xcheck: replacement $replacement matches no file in rtl/"
    echo "XCHECK FAIL"
    exit 1
  fi
  echo "xcheck: rtl/$name replaced by $replacement"
done

printf '%s\n' tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  tb/cells/ICGx1_ASAP7_75t_L.sv "${rtl_files[@]}" tb/xcheck_tb.sv > "$FILES"

# run in four states, one thread
command=("$POPPY" sim --timescale 1ns/1ps -f "$FILES" --top "$TOP" --seed "$SEED" --threads 1 --build-threads 1)
echo "xcheck: ${command[*]}"
echo "xcheck: log in $LOG, limit $TIME_LIMIT s"
start=$SECONDS
timeout --kill-after=30 "$TIME_LIMIT" "${command[@]}" 2>&1 | tee "$LOG"
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

# judge by the exit status and the closing line
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "xcheck: no result within $TIME_LIMIT s"
  echo "XCHECK FAIL"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -qx 'XCHECK PASS' "$LOG"; then
  echo "xcheck: failed after $elapsed s, exit status $status"
  echo "XCHECK FAIL"
  exit 1
fi
echo "xcheck: passed in $elapsed s"
echo "XCHECK PASS"
