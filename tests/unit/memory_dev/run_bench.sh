#!/bin/sh
# builds and runs the memory development bench, then a lint of the unit
cd "$(dirname "$0")/../../.."
out=build/memhost/memory_dev
mkdir -p $out

verilator --lint-only -Wall --timescale 1ns/1ps sim/ecp5/models.vlt rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv rtl/memory/*.sv rtl/host/clock_monitor.sv \
  --top-module memory_system || exit 1

verilator --binary --timing -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_memory -Mdir $out/obj \
  rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv rtl/memory/*.sv rtl/host/clock_monitor.sv \
  tests/unit/memory_dev/dev_sdram.sv tests/unit/memory_dev/dev_client.sv \
  tests/unit/memory_dev/tb_memory.sv > $out/build.log 2>&1 || exit 1

$out/obj/Vtb_memory | tee $out/tb_memory.log
grep -qx PASS $out/tb_memory.log
