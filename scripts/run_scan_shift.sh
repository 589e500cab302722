#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${SCAN_NETLIST:-build/flow/final.v}
fault=${FAULT:-0}
simulator=${SCAN_SIMULATOR:-verilator}
seed=${SCAN_SEED:-1}
time_limit=${SCAN_TIME_LIMIT:-3600}
cell_dir=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cell_models=("$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cell_dir"/empty.v)
sram_model=model/fakeram7_64x256.sv

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}
trap 'echo "scan-shift: FAIL, command at line $LINENO stopped the run"' ERR

# pick the variant: FAULT=1 swaps the scan inputs of a cclk flop and a link clock flop
variant=$(basename "$netlist" .v)
[ "$fault" = 1 ] && variant=${variant}_fault
build=build/checks_scan/shift_${variant}_$simulator
reports=build/checks/scan
echo "scan-shift: $netlist in $build with $simulator"
[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$build" "$reports"
for file in "${cell_models[@]}" "$sram_model"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# Map every threshold flavour onto the kit's RVT models
#
# The kit ships Verilog models for RVT cells alone, and the L and SL cells of a name share its
# function, so the netlist copy takes the RVT names.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"

# Rename each instance that shares its name with a net
#
# The clock tree stage names the copies of a split clock gate after their output nets, which
# Verilator rejects, so the copy gives each such instance a suffix.
perl -i -pe '
  BEGIN {
    open my $file, "<", $ARGV[0] or die;
    while (<$file>) { $wire{$1} = 1 if /^[ \t]*wire[ \t]+(?:\[[^\]]*\][ \t]*)?(\S+)[ \t]*;/; }
  }
  $count += s/^([ \t]*[A-Za-z_]\w*[ \t]+)(\S+)([ \t]+\()/$1$2_cell$3/ if /^[ \t]*[A-Za-z_]\w*[ \t]+(\S+)[ \t]+\(/ && $wire{$1};
  END { print STDERR "scan-shift: $count instances renamed apart from their nets\n" if $count; }
' "$build/netlist.v"

# break one pair of chains when FAULT is 1
if [ "$fault" = 1 ]; then
  intact=$(sha256sum < "$build/netlist.v")
  perl -0777 -i -pe '
    my $pattern = qr/(SDFHx\d_ASAP7_75t_R \\(u_regfile|u_core)\.[^\n]*?\((?:[^;]*?)\.SI\()([^)]*)(\))/s;
    my %net;
    while (/$pattern/g) { $net{$2} //= [$-[3], $+[3] - $-[3], $3]; }
    die "scan-shift: no cclk and link clock flops to swap\n" unless $net{u_regfile} && $net{u_core};
    my ($cclk, $lclk) = ($net{u_regfile}, $net{u_core});
    for my $pair (sort { $b->[0][0] <=> $a->[0][0] } ([$cclk, $lclk->[2]], [$lclk, $cclk->[2]])) {
      substr($_, $pair->[0][0], $pair->[0][1]) = $pair->[1];
    }
    print STDERR "scan-shift: FAULT=1, scan inputs $cclk->[2] and $lclk->[2] swapped\n";
  ' "$build/netlist.v" 2>&1 | grep 'scan-shift' || fail "FAULT=1 could not change the netlist"
  [ "$(sha256sum < "$build/netlist.v")" != "$intact" ] || fail "FAULT=1 left the netlist unchanged"
fi

# Give physical cells empty models and stop on any other cell without a model
grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +\\?[^ ]+ +\(' "$build/netlist.v" | awk '$1 != "module" {print $1}' | sort -u > "$build/netlist_cells.txt"
grep -ohE '^ *module +[A-Za-z_][A-Za-z0-9_]*' "${cell_models[@]}" "$sram_model" | awk '{print $2}' | sort -u > "$build/modelled_cells.txt"
: > "$build/physical_cells.v"
missing=""
for cell in $(comm -23 "$build/netlist_cells.txt" "$build/modelled_cells.txt"); do
  case $cell in
    TAPCELL*|FILLER*|DECAP*) printf 'module %s();\nendmodule\n' "$cell" >> "$build/physical_cells.v" ;;
    *) missing="$missing $cell" ;;
  esac
done
[ -z "$missing" ] || fail "no model for$missing"
echo "scan-shift: $(wc -l < "$build/netlist_cells.txt") cell types, each with a model"

# Model the flops with nonblocking assignments
#
# The kit's flop models update their output from a UDP as soon as the clock edge reaches them. A
# clock gate or tree buffer puts its flops a few evaluation steps behind the flops nearer the root,
# so a late flop took the value that an earlier neighbour launched on the same edge, and chains
# read up to 87 flops short. Each flop type of the netlist is therefore modelled here from its
# Liberty function with a nonblocking assignment, as the kit's own dff.v does for DFFHQN. The
# ports come from the kit's model, and the clock gates and logic cells keep the kit's models.
flops=$(grep -E '^(SDF|DFF|DHL|DLL)' "$build/netlist_cells.txt" || true)
perl -e '
  my %wanted = map { $_ => 1 } split /\s+/, $ARGV[0];
  my %update = (
    SDFH      => "always @(posedge CLK) QN <= ~(SE ? SI : D);",
    DFFHQN    => "always @(posedge CLK) QN <= ~D;",
    DFFASRHQN => "always @(posedge CLK or negedge RESETN or negedge SETN)\n" .
                 "    if (!SETN) QN <= 1\x27b0;\n    else if (!RESETN) QN <= 1\x27b1;\n    else QN <= ~D;",
  );
  local $/;
  my $text = <STDIN>;
  while ($text =~ /module ((\w+?)x\d\w*) \(([^)]*)\);\s*output (\w+);\s*input ([^;]*);/g) {
    my ($cell, $family, $ports, $output, $inputs) = ($1, $2, $3, $4, $5);
    next unless $wanted{$cell};
    die "scan-shift: no flop model for $cell\n" unless $update{$family};
    print "module ${cell}_clocked ($ports);\n  output reg $output;\n  input $inputs;\n";
    print "  $update{$family}\nendmodule\n";
    delete $wanted{$cell};
  }
  die "scan-shift: no kit model for " . join(" ", keys %wanted) . "\n" if %wanted;
' "$flops" < "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/flop_models.v" || fail "could not model the flops"
for cell in $flops; do
  sed -i -E "s/^( *)$cell /\1${cell}_clocked /" "$build/netlist.v"
done
echo "scan-shift: $(echo $flops | wc -w) flop types modelled with nonblocking assignments"

# Bound the chain length at a quarter over an even share, well past the balance limit
scan_flops=$(grep -cE '^ *SDFHx[0-9]_ASAP7_75t_R(_clocked)? ' "$build/netlist.v" || true)
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"
max_length=$(( (scan_flops + 15) / 16 * 5 / 4 ))
echo "scan-shift: $scan_flops scan flops, chains of up to $max_length flops accepted"

# compile, unless the sources are unchanged since the last build
sources=(tests/scan_shift_tb.sv "$build/netlist.v" "$build/flop_models.v" "$build/physical_cells.v" "${cell_models[@]}" "$sram_model")
sha256sum "${sources[@]}" tests/mls_bench_ports.svh > "$build/sources.sha256.new"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
  binary=$build/obj/Vscan_shift_tb
  if [ -x "$binary" ] && cmp -s "$build/sources.sha256.new" "$build/sources.sha256"; then
    echo "scan-shift: sources unchanged, reusing $binary"
  else
    echo "scan-shift: compiling with Verilator"
    rm -f "$build/sources.sha256"
    # Compile the C++ without optimization, since it would add minutes to a run of seconds
    timeout "$time_limit" verilator --binary --timing -j 4 -Itests --top-module scan_shift_tb -Mdir "$build/obj" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --no-sched-zero-delay --x-assign unique --x-initial unique \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$build/compile.log" 2>&1 || {
      grep -m 10 '%Error' "$build/compile.log" || tail -20 "$build/compile.log"
      fail "Verilator could not build the simulation, log in $build/compile.log"
    }
  fi
  run=("$binary" +verilator+seed+"$seed" +verilator+rand+reset+2)
elif [ "$simulator" = icarus ]; then
  echo "scan-shift: compiling with Icarus"
  rm -f "$build/sources.sha256"
  timeout "$time_limit" iverilog -g2012 -I tests -o "$build/scan_shift.vvp" -s scan_shift_tb "${sources[@]}" > "$build/compile.log" 2>&1 || {
    grep -m 10 -i error "$build/compile.log" || tail -20 "$build/compile.log"
    fail "Icarus could not build the simulation, log in $build/compile.log"
  }
  run=(vvp -n "$build/scan_shift.vvp")
else
  fail "unknown simulator $simulator"
fi
mv "$build/sources.sha256.new" "$build/sources.sha256"
echo "scan-shift: compiled in $(( $(date +%s) - start )) s"

# run
start=$(date +%s)
status=0
timeout "$time_limit" "${run[@]}" +max_length="$max_length" +scan_flops="$scan_flops" +seed="$seed" > "$build/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
cp "$build/run.log" "$reports/shift_${variant}_$simulator.log"
grep '^scan-shift' "$build/run.log" || true
echo "scan-shift: ran in $seconds s, log in $reports/shift_${variant}_$simulator.log"
verdict=$(grep -E '^scan-shift (PASS|FAIL)' "$build/run.log" | tail -1 || true)
[ $status -eq 0 ] || fail "the simulation stopped with exit status $status"
[ -n "$verdict" ] || fail "the simulation ended without a verdict"
[[ $verdict == "scan-shift PASS"* ]] || fail "${verdict#scan-shift FAIL: }"
echo "scan-shift: PASS ${verdict#scan-shift PASS: }"
