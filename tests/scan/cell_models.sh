#!/bin/bash
# Standard-cell models for the scan shift simulation, one file per Vt flavour
set -euo pipefail

models=$1
out=$2
sources=("$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v)
mkdir -p "$out"

# The platform's models exist for RVT only, and the L and SL cells share
# their function, so each flavour is the RVT text under its own cell names.
# Flop and latch outputs get a 10 ps delay: with zero-delay gates, a clock
# that reaches two flops of one chain through different buffer depths would
# otherwise let data race through both in one edge. The gates that only feed
# timing-check conditions are dropped, since Icarus runs without timing checks
# and they nearly double the events of every flop.
for flavour in R L SL; do
  target=$out/cells_$flavour.v
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
    -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
    -e 's/buf (Q, int_fwire_IQ);/buf #(0.01) (Q, int_fwire_IQ);/' \
    -e '/Additional timing gates/,/^\tspecify/{/^\t\(and\|or\|not\) (/d}' \
    "${sources[@]}" > "$target"
  delayed=$(grep -c 'buf #(0.01)' "$target" || true)
  if [ "$delayed" -lt 20 ]; then
    echo "cell_models: only $delayed delayed outputs in $target" >&2
    exit 1
  fi
done
