#!/usr/bin/env bash
# Reset X check in Icarus

set -u -o pipefail
cd "$(dirname "$0")/.."

work=build/reset
break_run=0

fail() {
  echo "reset_xcheck: $*"
  echo "reset_xcheck: FAIL"
  exit 1
}

# Read the options
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --break) break_run=1 ;;
    --design) design=$2; shift ;;
    --work) work=$2; shift ;;
    *) fail "unknown option $1" ;;
  esac
  shift
done

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list in $design"
for file in $rtl_files sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv \
            tests/reset/cells.v tests/reset/reset_xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Copy the RTL with two rewrites that Icarus needs. It rejects an empty
# parameter list, and a bit select after a variable index into a packed array
# (ect_regs). Both rewrites keep the meaning, X included.
echo "reset_xcheck: copying the RTL to $work"
rm -rf "$work"
mkdir -p "$work/rtl"
sources=()
for file in $rtl_files; do
  copy="$work/rtl/$(basename "$file")"
  sed -E -e 's/#\(\)[[:space:]]*\(/(/' \
         -e 's/sum\[index\]\[32\]/(sum[index] >> 32)/' \
         -e "s/sum\\[index\\]\\[31:0\\]/32'(sum[index])/" "$file" > "$copy"
  if ! cmp -s "$file" "$copy"; then
    echo "reset_xcheck:   rewrote $(diff "$file" "$copy" | grep -c '^<') line(s) of $file"
  fi
  sources+=("$copy")
done

# Compile the design, the macro models and the cell models
echo "reset_xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  "${sources[@]}" sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv \
  tests/reset/cells.v tests/reset/reset_xcheck_tb.sv > "$work/compile.log" 2>&1
status=$?
head -n 20 "$work/compile.log"
[ "$status" = 0 ] || fail "compile failed, see $work/compile.log"

# Run the bench, once with an X on an input when asked
plusargs=()
if [ "$break_run" = 1 ]; then
  plusargs+=(+break=x_input)
fi
echo "reset_xcheck: running"
vvp -n "$work/reset_xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log"

if grep -q "reset_xcheck: bench PASS" "$work/run.log" && ! grep -q "ERROR" "$work/run.log"; then
  echo "reset_xcheck: PASS"
else
  echo "reset_xcheck: FAIL"
  exit 1
fi
