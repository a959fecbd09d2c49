#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state_sim.sh   simulator hook: file list, top, plusargs
# ------------------------------------------------------------------

exec taskset -c "${CPUS:-0-7}" poppy sim -f "$1" --top "$2" -nospecify --threads 4 "${@:3}"
