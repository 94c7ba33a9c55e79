#!/bin/sh
# Run-time copies of the SRAM views: sram_views.sh KIT_SRAM_DIR OUT_DIR
set -eu
kit=$1
out=$2
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  # Antenna gate area on every input pin, so that the router protects the nets into the macro
  awk '
    /^ *PIN / { pin = 1; input = 0 }
    pin && /DIRECTION INPUT/ { input = 1 }
    { print }
    pin && input && /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }
    /^ *END / && pin { pin = 0 }
  ' "$kit/lef/$macro.lef" > "$out/$macro.lef"

  # No cell drives the 0.04 ns limit on address and mask pins, so the limit is left to the SDC.
  sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$out/${macro}_TT_1p8V_25C.lib"
done
