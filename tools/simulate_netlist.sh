#!/bin/sh
set -u
[ $# -ge 3 ] || { echo "usage: simulate_netlist.sh LIST TOP SEED [+PLUSARG...]" >&2; exit 2; }
list=$1
top=$2
seed=$3
shift 3

# Gate-level runs leave out the cells' specify blocks and start the cells' state tables at random values, as
# the sign-off command's gate simulations start from random states. From all X, in_ready and out_valid of the
# base netlist stayed unknown after reset, where the RTL's are known.
exec "${SIMULATOR_TOOL:-poppy}" sim -f "$list" --top "$top" --threads 4 -nospecify -initreg "random:$seed" "$@"
