#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

seed=${SEED:-1}
failed=0
for depth in 4 5 6 7; do
  for simulator in verilator sim; do
    if make --no-print-directory -f tools/fifo_test.mk fifo-$simulator DEPTH=$depth SEED=$seed FIFO_LIST=${FIFO_LIST:-tests/fifo/fifo.f} FIFO_BUILD=${FIFO_BUILD:-build/fifo}; then
      echo "depth $depth, $simulator: pass"
    else
      echo "depth $depth, $simulator: FAIL"
      failed=1
    fi
  done
done
exit $failed
