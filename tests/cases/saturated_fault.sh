#!/bin/sh
# Plants one fault of the saturated flag in the built sources of the metal-only revision, for sign-off's faults
# check. Each must fail the bench.
set -e
source_dir=build/lmh-compact-eco/src/rtl
before=$(cat $source_dir/lmh_bank.sv $source_dir/lmh_control.sv | sha256sum)
case "$1" in
  term_unqualified)
    sed -i 's/saturate_term <= add_valid & clamp_positive;/saturate_term <= clamp_positive;/' $source_dir/lmh_bank.sv
    file=$source_dir/lmh_bank.sv ;;
  term_at_limit)
    sed -i "s/saturate_term <= add_valid & clamp_positive;/saturate_term <= add_valid \& (result == 32'h7fffffff);/" \
      $source_dir/lmh_bank.sv
    file=$source_dir/lmh_bank.sv ;;
  no_readout_clear)
    sed -i '/SATURATION FLAG/,/saturated <= 1.b1/s/rst || readout_done || clear_done/rst || clear_done/' \
      $source_dir/lmh_control.sv
    file=$source_dir/lmh_control.sv ;;
  no_clear_clear)
    sed -i '/SATURATION FLAG/,/saturated <= 1.b1/s/rst || readout_done || clear_done/rst || readout_done/' \
      $source_dir/lmh_control.sv
    file=$source_dir/lmh_control.sv ;;
  no_reset)
    sed -i '/SATURATION FLAG/,/saturated <= 1.b1/s/rst || readout_done || clear_done/readout_done || clear_done/' \
      $source_dir/lmh_control.sv
    file=$source_dir/lmh_control.sv ;;
  bank3_dropped)
    sed -i "s/end else if (|saturate_term) begin/end else if (|(saturate_term \& 8'hf7)) begin/" $source_dir/lmh_control.sv
    file=$source_dir/lmh_control.sv ;;
  *)
    echo "saturated_fault.sh: no fault $1" >&2
    exit 1 ;;
esac

# A pattern that no longer matches would leave the sources as they were.
if [ "$(cat $source_dir/lmh_bank.sv $source_dir/lmh_control.sv | sha256sum)" = "$before" ]; then
  echo "saturated_fault.sh: $1 changed nothing in $file" >&2
  exit 1
fi
