#!/usr/bin/env bash
set -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/simulate.sh TOP LOG FILE..." >&2
  exit 2
fi
top=$1
log=$2
shift 2

# the kit's models: cells without their timing, SRAMs in their functional form
models=$PDK_ROOT/ihp-sg13g2/libs.ref
library=(-v "$models/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for file in "$models"/sg13g2_sram/verilog/*.v; do
  library+=(-v "$file")
done

command=(poppy sim -nospecify -DFUNCTIONAL --threads "${NUM_CORES:-4}" --top "$top" "${library[@]}" "$@")
echo "${command[*]}" > "$log"
"${command[@]}" >> "$log" 2>&1
