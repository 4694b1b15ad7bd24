#!/bin/bash
# usage: scripts/fingerprint.sh BUILD
# Prints the MD5 of every stage product that exists in BUILD, in flow order, so
# that two builds (on one machine or on two) can be compared stage by stage
# after the databases themselves are gone. An OpenROAD database holds no date,
# and on one machine the same inputs gave byte-equal databases (runs detB, detC).
# A product not built yet is listed as missing.
set -euo pipefail
build=${1:?usage: scripts/fingerprint.sh BUILD}
[ -d "$build" ] || { echo "fingerprint: no folder $build" >&2; exit 1; }
products=(
  cgra_tile/1_synth.v cgra_tile/2_floorplan.odb cgra_tile/3_pdn.odb cgra_tile/4_scan.odb cgra_tile/5_place.odb
  cgra_tile/6_stitch.odb cgra_tile/7_cts.odb cgra_tile/8_route.odb cgra_tile/8_eco.odb cgra_tile/9_final.odb
  cgra_tile/9_final.v cgra_tile/9_final.gds cgra_tile/views/cgra_tile.lef cgra_tile/views/cgra_tile_slow.lib
  cgra_tile/views/cgra_tile_fast.lib
  cgra_top/1_synth.v cgra_top/2_floorplan.odb cgra_top/3_pdn.odb cgra_top/5_place.odb cgra_top/6_scan.odb
  cgra_top/7_cts.odb cgra_top/8_groute.odb cgra_top/8_route.odb cgra_top/8_eco_round1.odb cgra_top/8_eco.odb
  cgra_top/8_vt.odb cgra_top/8_slew.odb cgra_top/9_final.odb cgra_top/9_final.v cgra_top/9_final.gds
)
for product in "${products[@]}"; do
  if [ -f "$build/$product" ]; then
    printf '%s  %s\n' "$(md5sum < "$build/$product" | cut -d' ' -f1)" "$product"
  else
    printf '%-32s  %s\n' missing "$product"
  fi
done
