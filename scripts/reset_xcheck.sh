#!/usr/bin/env bash
set -euo pipefail

mode=rtl
patch_file=
run_name=base
case "${1:-}" in
  "") ;;
  --placed) mode=placed; run_name=placed ;;
  *) patch_file=$1; run_name=$(basename "$patch_file" .patch) ;;
esac
work=build/checks/reset_xcheck/$run_name
time_limit=${RESET_XCHECK_TIMEOUT:-600}

for tool in iverilog vvp patch timeout python3; do
  command -v "$tool" > /dev/null || { echo "reset X check: $tool not found"; exit 2; }
done
for file in rtl/lrm_pkg.sv scripts/reset_xcheck_tb.sv; do
  [ -f "$file" ] || { echo "reset X check: $file missing"; exit 2; }
done
rm -rf "$work"
mkdir -p "$work/rtl"

# SOURCES
# The RTL is copied, so that a patch never touches rtl/.
if [ $mode = rtl ]; then
  cp rtl/*.sv "$work/rtl/"
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "reset X check: $patch_file missing"; exit 2; }
    patch -s -p1 -d "$work" < "$patch_file" || { echo "reset X check: $patch_file does not apply"; exit 2; }
  fi
  sources=("$work/rtl/lrm_pkg.sv")
  for file in "$work"/rtl/*.sv; do
    [ "$(basename "$file")" = lrm_pkg.sv ] || sources+=("$file")
  done
  sources+=(tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_R.sv)
else
  # Placed netlists of all three levels with cell models from Liberty. The
  # package is compiled only for the testbench's sizes.
  placed=build/%s/results/asap7/%s/base/3_place.odb
  if ! timeout "$time_limit" python3 scripts/scan_shift.py "$(printf $placed lrm_top lrm_top)" \
       --sub "lrm_bank=$(printf $placed lrm_bank lrm_bank)" --sub "lrm_hub=$(printf $placed lrm_hub lrm_hub)" \
       --name netlists --work "$work" --models-only > "$work/models.log" 2>&1; then
    cat "$work/models.log"
    echo "reset X check: placed netlists or cell models not written"
    exit 2
  fi
  sources=(rtl/lrm_pkg.sv)
  mapfile -t -O 1 sources < "$work/netlists/sources.txt"
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "reset X check: $file missing"; exit 2; }
done

# COMPILE
# Icarus reports constant selects in always_comb as "sorry" but builds them
# with a wider sensitivity list, which is harmless here. Any other message fails.
if ! timeout "$time_limit" iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
     "${sources[@]}" scripts/reset_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "reset X check: compile failed"
  exit 1
fi
if grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | grep -q .; then
  grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | head -n 20
  echo "reset X check: unexpected compiler messages"
  exit 1
fi

# RUN
status=0
timeout "$time_limit" vvp -n "$work/reset_xcheck.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v -e '\$finish called' -e '^RESET XCHECK' "$work/run.log" | head -n 30 || true
if [ $status -ne 0 ]; then
  echo "reset X check ($run_name): simulator exit $status (124 is a time-out)"
  exit 1
fi
if ! grep -qx 'RESET XCHECK PASS' "$work/run.log" || grep -q '^ERROR' "$work/run.log"; then
  echo "reset X check ($run_name): FAIL"
  exit 1
fi
echo "reset X check ($run_name): PASS"
