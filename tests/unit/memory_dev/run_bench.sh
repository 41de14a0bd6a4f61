#!/bin/sh
# builds and runs the memory development bench, normal and worst case, after a lint of the unit
cd "$(dirname "$0")/../../.."
out=build/memhost/memory_dev
mkdir -p $out

verilator --lint-only -Wall --timescale 1ns/1ps sim/ecp5/models.vlt rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv rtl/memory/*.sv rtl/host/clock_monitor.sv \
  --top-module memory_system || exit 1

status=0
for worst in 0 1; do
  verilator --binary --timing -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_memory -GWORST_CASE=$worst -Mdir $out/obj$worst \
    rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv rtl/memory/*.sv rtl/host/clock_monitor.sv \
    tests/unit/memory_dev/dev_sdram.sv tests/unit/memory_dev/dev_client.sv \
    tests/unit/memory_dev/tb_memory.sv > $out/build$worst.log 2>&1 || exit 1

  $out/obj$worst/Vtb_memory | tee $out/tb_memory$worst.log
  grep -qx PASS $out/tb_memory$worst.log || status=1
done

# client reset shorter than the read latency, on the controller alone
verilator --binary --timing -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_generation -Mdir $out/generation \
  rtl/cdc/*.sv rtl/memory/sdram_controller.sv rtl/memory/sdram_capture.sv \
  tests/unit/memory_dev/dev_sdram.sv tests/unit/memory_dev/tb_generation.sv > $out/build_generation.log 2>&1 || exit 1

$out/generation/Vtb_generation | tee $out/tb_generation.log
grep -qx PASS $out/tb_generation.log || status=1
exit $status
