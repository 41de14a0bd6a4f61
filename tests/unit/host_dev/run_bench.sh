#!/bin/sh
# builds and runs the host development bench, then a lint of each unit
cd "$(dirname "$0")/../../.."
out=build/memhost/host_dev
mkdir -p $out

for top in host_interface register_file flash_programmer; do
  verilator --lint-only -Wall --timescale 1ns/1ps sim/ecp5/models.vlt tests/unit/host_dev/lint.vlt rtl/pkg/serenje_pkg.sv rtl/cdc/*.sv \
    sim/ecp5/USRMCLK.sv rtl/host/*.sv --top-module $top || exit 1
done

verilator --binary --timing -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host -Mdir $out/obj \
  rtl/pkg/serenje_pkg.sv rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv sim/ecp5/USRMCLK.sv \
  rtl/memory/*.sv rtl/host/*.sv tests/unit/memory_dev/dev_sdram.sv \
  tests/unit/host_dev/dev_fifo_bridge.sv tests/unit/host_dev/dev_spi_flash.sv \
  tests/unit/host_dev/tb_host.sv > $out/build.log 2>&1 || exit 1

$out/obj/Vtb_host | tee $out/tb_host.log
grep -qx PASS $out/tb_host.log
