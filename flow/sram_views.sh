#!/usr/bin/env bash
# Run-time copies of the SRAM views
set -euo pipefail
sram_dir=$1
out_dir=$2
shift 2
mkdir -p "$out_dir"

for sram in "$@"; do
  # Limit every signal input to the macro's default 0.5 ns. The kit sets 0.04 ns on the address and mask
  # pins, which no cell meets at the slow corner, and no limit on the others, which the timer would then
  # hold only to the design's 1.5 ns, although the tables stop at 0.04 ns of input slew.
  lib=$out_dir/${sram}_TT_1p8V_25C.lib
  sed -e 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' \
      -e '/^ *\(bus(din0)\|pin(csb[01])\|pin(web0)\) *{/,/direction *: *input/ s/^\( *\)direction *: *input *; *$/&\n\1max_transition : 0.5 ;/' \
      "$sram_dir/lib/${sram}_TT_1p8V_25C.lib" > "$lib"
  limits=$(grep -cE '^ *max_transition *: *0.5 *;' "$lib")
  inputs=$(grep -cE '^ *(bus|pin)\((din0|addr[01]|wmask0|csb[01]|web0)\)' "$lib")
  echo "sram_views: $sram: $limits of $inputs signal inputs limited to 0.5 ns"
  if [ "$limits" -ne "$inputs" ] || grep -q 'max_transition *: *0.04' "$lib"; then
    echo "sram_views: FAIL $sram: not every signal input of $lib takes 0.5 ns"
    exit 1
  fi

  # Give every input a gate area, so that antenna repair protects it
  lef=$out_dir/$sram.lef
  sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' "$sram_dir/lef/$sram.lef" > "$lef"
  if ! grep -q ANTENNAGATEAREA "$lef"; then
    echo "sram_views: FAIL $sram: no input of $lef took a gate area"
    exit 1
  fi
done
