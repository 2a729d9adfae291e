#!/bin/bash
# ============================================================================
# handoff_damage.sh  Damaged copies of the hand-off folder
# ============================================================================

set -euo pipefail

source_folder=$(realpath "$1")
case_folder=$2
case_name=$3

# Every file is a link into the real folder, and a damaged file is a copy.
rm -rf "$case_folder"
mkdir -p "$case_folder"
cp -rs "$source_folder/." "$case_folder/"

# $1 is the file, the rest a sed program
damage() {
  local file=$case_folder/$1
  shift
  rm "$file"
  sed "$@" "$source_folder/${file#$case_folder/}" > "$file"
}

case $case_name in
  missing)
    rm "$case_folder/pyxis_tile/pyxis_tile_ss.lib"
    ;;
  port)
    damage pyxis_tr/pyxis_tr_func_ss.sdc -e '$a set_input_delay 500 -clock [get_clocks {clk}] -max [get_ports {west_spare}]'
    ;;
  unconstrained)
    damage pyxis_tile/pyxis_tile_func_ss.sdc -e '/^set_output_delay.*res_samples/d'
    ;;
  pins)
    damage pyxis_tile/pyxis_tile.lef -e 's/^  PIN scan_in$/  PIN scan_input/' -e 's/^  END scan_in$/  END scan_input/'
    damage pyxis_tile/pyxis_tile_ss.lib -e 's/pin("scan_out")/pin("scan_output")/'
    ;;
  stream)
    rm "$case_folder/pyxis_tr/pyxis_tr.gds"
    ln -s "$source_folder/pyxis_tile/pyxis_tile.gds" "$case_folder/pyxis_tr/pyxis_tr.gds"
    ;;
  supplies)
    damage pyxis_tile/pyxis_tile_pg.v -e '0,/\.VDD(VDD),/{/\.VDD(VDD),/d}'
    ;;
  *)
    echo "handoff_damage: unknown case $case_name" >&2
    exit 1
    ;;
esac
