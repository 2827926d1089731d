#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_four_state.sh : four-state simulation hook for the testbenches
# ----------------------------------------------------------------------------
# Called as sim_four_state.sh FILELIST TOP SEED [+plusarg | NAME=VALUE]...
# A NAME=VALUE word sets a parameter of the top.
set -euo pipefail

filelist=$1
top=$2
seed=$3
shift 3

words=()
for word in "$@"; do
  case "$word" in
    +* | -*) words+=("$word") ;;
    *=*)     words+=(-G "$word") ;;
    *)       words+=("$word") ;;
  esac
done

threads=${SIM_THREADS:-4}

poppy sim -f "$filelist" --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "${words[@]}"
