#!/bin/sh
# usage: tests/unit/memory_dev/run_bench.sh [CASE...], every case by default
# MEMORY_RTL runs the bench on another tree's rtl and skips the service comparison, for
# tests/unit/memory_dev/service_reference.sh
cd "$(dirname "$0")/../../.."
out=${BENCH_OUT:-build/memhost/memory_dev}
rtl=${MEMORY_RTL:-rtl}
mkdir -p $out
cases=${*:-normal worst host_word host_straddle generation}

verilator --lint-only -Wall --timescale 1ns/1ps sim/ecp5/models.vlt $rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv $rtl/memory/*.sv $rtl/host/clock_monitor.sv \
  --top-module memory_system || exit 1

status=0
for name in $cases; do
  case $name in
    normal)        options="-GWORST_CASE=0" ;;
    worst)         options="-GWORST_CASE=1" ;;
    host_word)     options="-GWORST_CASE=1 -GWORST_HOST_LENGTH=1" ;;
    host_straddle) options="-GWORST_CASE=1 -GWORST_HOST_LENGTH=2 -GHOST_STRADDLE=1" ;;
    generation)    continue ;;
    *) echo "unknown case $name"; exit 1 ;;
  esac

  verilator --binary --timing --assert -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_memory $options -Mdir $out/$name \
    $rtl/cdc/*.sv sim/ecp5/ODDRX1F.sv $rtl/memory/*.sv $rtl/host/clock_monitor.sv \
    tests/unit/memory_dev/dev_sdram.sv tests/unit/memory_dev/dev_client.sv \
    tests/unit/memory_dev/tb_memory.sv > $out/build_$name.log 2>&1 || { echo "$name: build failed"; exit 1; }

  echo "case $name"
  rm -f $out/service_$name.txt
  $out/$name/Vtb_memory +service=$out/service_$name.txt | tee $out/tb_memory_$name.log
  grep -qx PASS $out/tb_memory_$name.log || status=1

  # each client's order of service, spacing and rate against release 2.2
  if [ "$rtl" = rtl ]; then
    echo "service against tests/cases/memory_service/$name.txt"
    tests/unit/memory_dev/compare_service.py tests/cases/memory_service/$name.txt $out/service_$name.txt || status=1
  fi
done

# client reset shorter than the read latency, on the controller alone
case " $cases " in
  *" generation "*)
    verilator --binary --timing --assert -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_generation -Mdir $out/generation \
      $rtl/cdc/*.sv $rtl/memory/sdram_controller.sv $rtl/memory/sdram_capture.sv \
      tests/unit/memory_dev/dev_sdram.sv tests/unit/memory_dev/tb_generation.sv > $out/build_generation.log 2>&1 || exit 1

    $out/generation/Vtb_generation | tee $out/tb_generation.log
    grep -qx PASS $out/tb_generation.log || status=1
    ;;
esac
exit $status
