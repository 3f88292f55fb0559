#!/bin/sh
top=$1
clocks=$2
wall=$3
shift 3

libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

clock_list=""
count=0
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
  count=$((count + 1))
done

# A netlist as the golden, with EQUIV_GOLDEN=netlist, is read as cells and needs no hints.
golden_x=free
if [ "$EQUIV_GOLDEN" != netlist ] && grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings 2>/dev/null; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libs]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  if [ "$EQUIV_GOLDEN" != netlist ]; then
    echo "coarse_cells: true"
  fi
  echo "clock: [$clock_list]"
  echo "constants: {scan_en: 0}"
  if [ "$EQUIV_GOLDEN" != netlist ]; then
    echo "hints: ['in/stages']"
  fi
  echo "budget_wall_s: $wall"
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "report_json: 'report.json'"
  if [ "$count" -gt 1 ]; then
    echo "control_rule: off"
  fi
} > job.yaml
