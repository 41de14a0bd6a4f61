#!/bin/sh
# out-of-context timing of the memory and host units, a third above their clocks

cd "$(dirname "$0")/../../.."
cells="rtl/cdc/reset_sync.sv rtl/cdc/bit_sync.sv rtl/cdc/pulse_sync.sv rtl/cdc/value_sync.sv rtl/cdc/async_fifo.sv"
memory="rtl/host/clock_monitor.sv rtl/memory/sdram_controller.sv rtl/memory/sdram_capture.sv rtl/memory/memory_port.sv rtl/memory/memory_arbiter.sv rtl/memory/memory_system.sv"
host="rtl/host/clock_monitor.sv rtl/host/staging_fifo.sv rtl/host/flash_buffer.sv rtl/host/host_interface.sv rtl/host/register_file.sv rtl/host/flash_programmer.sv"

RTL_FILES="$cells $memory" tests/unit/memory_dev/ooc.sh memory_system build/memhost/ooc \
  mem_clock:177 mem_forward_clock:177 core_clock:100 bridge_clock:80
RTL_FILES="rtl/pkg/serenje_pkg.sv $cells $host" tests/unit/memory_dev/ooc.sh host_interface build/memhost/ooc \
  bridge_clock:80 core_clock:100
RTL_FILES="rtl/pkg/serenje_pkg.sv $cells $host" tests/unit/memory_dev/ooc.sh register_file build/memhost/ooc \
  clock:100
RTL_FILES="rtl/pkg/serenje_pkg.sv $cells $host" tests/unit/memory_dev/ooc.sh flash_programmer build/memhost/ooc \
  clock:100
