#!/usr/bin/env bash
# Icarus sources of the design under test
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp

# read the output folder for sources.f and the options
out=$(realpath -m "$1")
shift
netlist=""
replace_from=""
replace_to=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --replace) replace_from=${2%%=*}; replace_to=${2#*=}; shift 2 ;;
    *) echo "build_sim_model: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# netlist with models generated from the kit Liberty
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "build_sim_model: netlist $netlist not found" >&2
    exit 1
  fi
  nldm=/opt/orfs/flow/platforms/asap7/lib/NLDM
  cells=$out/asap7_cells.v

  # The kit has Verilog models for RVT cells only, so every flavour is modelled from its
  # Liberty functions. Yosys skips the statetable of the clock gates, which are added below.
  echo "build_sim_model: cell models from Liberty into $cells"
  script=""
  for vt in LVT RVT SLVT; do
    for lib in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz "$nldm"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
      script="$script read_liberty -ignore_miss_func -overwrite $lib;"
    done
  done
  yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $cells" > /dev/null

  # model the clock gates: enable latched while CLK is low
  for vt in LVT RVT SLVT; do
    for lib in "$nldm"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
      for cell in $(grep -o 'cell *( *ICG[A-Za-z0-9_]*' "$lib" | sed 's/.*( *//'); do
        printf 'module %s(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n  reg enable_latched;\n  always @*\n    if (!CLK) enable_latched = ENA | SE;\n  assign GCLK = CLK & enable_latched;\nendmodule\n' "$cell" >> "$cells"
      done
    done
  done

  # give physical cells empty models and stop on any other unknown cell
  grep -o '^ *[A-Za-z_][A-Za-z0-9_]*_ASAP7_[A-Za-z0-9_]* ' "$netlist" | tr -d ' ' | sort -u > "$out/netlist_cells.txt"
  grep -o '^module [A-Za-z0-9_]*' "$cells" | sed 's/^module //' | sort -u > "$out/modelled_cells.txt"
  missing=0
  for cell in $(comm -23 "$out/netlist_cells.txt" "$out/modelled_cells.txt"); do
    case $cell in
      TAPCELL*|FILLER*|DECAP*) printf 'module %s();\nendmodule\n' "$cell" >> "$cells" ;;
      *) echo "build_sim_model: no model for $cell" >&2; missing=1 ;;
    esac
  done
  [ $missing -eq 0 ] || exit 1
  echo "build_sim_model: $(wc -l < "$out/netlist_cells.txt") cell types in $netlist"

  printf '%s\n' "$netlist" "$cells" "$root/model/fakeram7_64x256.sv" > "$out/sources.f"
  exit 0
fi

# RTL file list, package first
rtl=(rtl/mls_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mls_pkg.sv ] && continue
  if [ "$file" = "$replace_from" ]; then
    echo "build_sim_model: $file replaced by $replace_to"
    file=$replace_to
  fi
  rtl+=("$file")
done

# try the RTL as written
if iverilog -g2012 -s caprera_mls -o "$out/rtl_check.vvp" "${rtl[@]}" model/fakeram7_64x256.sv \
  model/asap7_clock_cells.sv > "$out/rtl_check.log" 2>&1; then
  echo "build_sim_model: Icarus reads the RTL as written"
  realpath "${rtl[@]}" model/fakeram7_64x256.sv model/asap7_clock_cells.sv > "$out/sources.f"
  exit 0
fi

# Icarus rejects some SystemVerilog in the RTL, so simulate Yosys's elaboration of it on simlib.
# The clock cells stay black boxes here so that Icarus uses their own models.
echo "build_sim_model: Icarus cannot read the RTL ($(grep -m 1 -i 'error' "$out/rtl_check.log"))"
echo "build_sim_model: elaborating with Yosys into $out/caprera_mls_elab.v"
yosys -q -l "$out/elab.log" -p "read_verilog -sv -lib model/asap7_clock_cells.sv; \
  read_slang --keep-hierarchy --top caprera_mls ${rtl[*]} model/fakeram7_64x256.sv; \
  hierarchy -top caprera_mls; proc; opt_clean; write_verilog -noattr $out/caprera_mls_elab.v" > /dev/null || {
  grep -i -m 5 error "$out/elab.log" >&2
  exit 1
}
printf '%s\n' "$out/caprera_mls_elab.v" "$root/model/asap7_clock_cells.sv" \
  "$(yosys-config --datdir)/simlib.v" > "$out/sources.f"
