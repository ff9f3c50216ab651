#!/usr/bin/env bash
# usage: simulate.sh FILELIST TOP [PLUSARG ...]
# Compiles and runs a gate-level bench in the current folder, in four states.
set -euo pipefail
listing=$1
top=$2
shift 2
for word in "$@"; do
  [[ $word == +* ]] || { echo "simulate.sh: $word is not a plusarg" >&2; exit 2; }
done

# The kit's cell models carry zero-delay specify blocks, which are left out.
# The SRAM models are taken in their functional form.
exec poppy sim -f "$listing" --top "$top" \
  --timescale "${SIMULATION_TIMESCALE:-1ns/10ps}" -nospecify +define+FUNCTIONAL \
  --threads "${SIMULATION_THREADS:-2}" --seed "${SIMULATION_SEED:-1}" "$@"
