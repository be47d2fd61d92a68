#!/usr/bin/env bash
# Reset crossing bench with Icarus Verilog

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${CROSSING_BUILD:-$root/build/crossing}
seed=${SEED:-1}
resets=${RESETS:-5000}
presets=${PRESETS:-1500}
limit=${TIME_LIMIT:-600}
modules=(sf_sync2 sf_reset_sync sf_clock_gate sf_status_sync sf_config_sync snoop_filter)
cd "$root"
start=$(date +%s%N)

fail() {
  echo "crossing: FAIL, $1"
  exit 1
}

elapsed() {
  echo $(( ($(date +%s%N) - start) / 1000000000 ))
}

# Check the tools
for tool in iverilog vvp perl timeout git; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"

# Take the sources from a git revision when one is named
if [ -n "${RTL_REV:-}" ]; then
  rtl=$build/rtl_$RTL_REV
  mkdir -p "$rtl"
  for name in "${modules[@]}"; do
    git show "$RTL_REV:rtl/$name.sv" > "$rtl/$name.sv" || fail "rtl/$name.sv not found at $RTL_REV"
  done
  echo "sources: rtl/ at $RTL_REV"
else
  echo "sources: $rtl"
fi
for name in "${modules[@]}"; do
  [ -f "$rtl/$name.sv" ] || fail "$rtl/$name.sv not found"
done

# Read the reset wiring of the two handshakes from the top
# The bench copies the top's wiring, so stop if the top connects them any other way.
if ! wiring=$(perl -e '
  local $/;
  my %text;
  for my $file (@ARGV) {
    open(my $handle, "<", $file) or die "cannot read $file\n";
    ($text{$file} = <$handle>) =~ s{//[^\n]*}{}g;
  }
  my ($status_file, $config_file, $top_file) = @ARGV;
  my $top = $text{$top_file};
  my $nested = qr/(?:[^()]|\([^()]*\))*/;

  sub ports {
    my ($body) = @_;
    my %port = $body =~ /\.(\w+)\s*\(\s*([^()]*?)\s*\)/g;
    return \%port;
  }

  my %sync;
  while ($top =~ /\bsf_reset_sync\s+(\w+)\s*\(($nested)\);/g) {
    my $port = ports($2);
    $sync{$port->{rst_n_out}} = "$port->{clk} $port->{rst_n_in}";
  }
  $sync{core_rst_n} eq "clk rst_n" or die "core_rst_n is not rst_n synchronized to clk\n";
  $sync{apb_rst_n} eq "pclk presetn" or die "apb_rst_n is not presetn synchronized to pclk\n";
  $top =~ /\bcore_reset_west_n\s*<=\s*core_rst_n\s*;/ or die "core_reset_west_n is not a register copy of core_rst_n\n";

  my %kind;
  for my $pair (["sf_status_sync", "u_status_sync", $status_file], ["sf_config_sync", "u_config_sync", $config_file]) {
    my ($module, $instance, $file) = @$pair;
    $top =~ /\b$module\s*(?:#\s*\($nested\)\s*)?$instance\s*\(($nested)\);/ or die "$instance not found in the top\n";
    my $port = ports($1);
    $port->{rst_n} eq "core_reset_west_n" or die "$instance rst_n is $port->{rst_n}\n";
    $port->{presetn} eq "apb_rst_n" or die "$instance presetn is $port->{presetn}\n";
    my $declared = $text{$file} =~ /\bclk_presetn\b/ ? 1 : 0;
    if (exists $port->{clk_presetn}) {
      $declared or die "$instance connects clk_presetn, which $module lacks\n";
      ($sync{$port->{clk_presetn}} // "") eq "clk presetn"
        or die "$instance clk_presetn is not presetn synchronized to clk\n";
      $kind{clk_presetn} = 1;
    } else {
      $declared and die "$module has clk_presetn and the top leaves it open\n";
      $kind{rst_n} = 1;
    }
  }
  keys %kind == 1 or die "the two handshakes are wired differently\n";
  print keys %kind;
' "$rtl/sf_status_sync.sv" "$rtl/sf_config_sync.sv" "$rtl/snoop_filter.sv" 2> "$build/wiring.log"); then
  fail "top wiring, $(cat "$build/wiring.log")"
fi

defines=()
if [ "$wiring" = clk_presetn ]; then
  defines+=(-DCLK_PRESETN)
  echo "wiring: clk side of the handshakes on presetn synchronized to clk"
else
  echo "wiring: clk side of the handshakes on rst_n"
fi

# Build
echo "build: iverilog into $build"
sources=()
for name in "${modules[@]}"; do
  [ "$name" = snoop_filter ] || sources+=("$rtl/$name.sv")
done
sources+=(tb/cells/ICGx1_ASAP7_75t_R.sv tb/sf_crossing_tb.sv)
if ! iverilog -g2012 "${defines[@]}" -s sf_crossing_tb -o "$build/crossing.vvp" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "build"
fi
echo "build: done in $(elapsed) s"

# Run
echo "run: seed $seed, $resets rst_n pulses, $presets presetn pulses, limit $limit s"
status=0
timeout "$limit" vvp -n "$build/crossing.vvp" +seed="$seed" +resets="$resets" +presets="$presets" \
  2>&1 | tee "$build/run.log" || status=$?
echo "runtime: $(elapsed) s"
if [ "$status" -eq 124 ]; then
  fail "time-out after $limit s"
fi
if [ "$status" -ne 0 ]; then
  fail "simulator exit $status"
fi
if ! grep -q '^crossing bench: PASS$' "$build/run.log"; then
  fail "see $build/run.log"
fi
echo "crossing: PASS"
