#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/judge/dev
mkdir -p "$out"
cd "$root"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module judge_dev_bench -Mdir "$out" -o bench \
  rtl/pkg/serenje_pkg.sv rtl/judge/tag_table.sv rtl/judge/tag_fifo.sv rtl/judge/scoreboard.sv \
  tests/unit/judge_dev/judge_dev_bench.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/bench" | tee "$out/run.log"
grep -q "^PASS judge_dev" "$out/run.log"
