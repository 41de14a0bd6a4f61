#!/bin/sh
# usage: tests/unit/memory_dev/service_reference.sh COMMIT
# writes tests/cases/memory_service/CASE.txt from the memory unit bench run on the rtl of COMMIT
set -e
cd "$(dirname "$0")/../../.."
commit=$(git rev-parse --short "${1:?usage: service_reference.sh COMMIT}")
work=build/memhost/service_reference
rm -rf $work
mkdir -p $work/tree tests/cases/memory_service
git archive "$commit" rtl | tar -x -C $work/tree

cases="normal worst host_word host_straddle"
MEMORY_RTL=$work/tree/rtl BENCH_OUT=$work tests/unit/memory_dev/run_bench.sh $cases

for name in $cases; do
  {
    echo "# memory unit bench, case $name, on the rtl of $commit"
    echo "# written by tests/unit/memory_dev/service_reference.sh $commit"
    cat $work/service_$name.txt
  } > tests/cases/memory_service/$name.txt
done
