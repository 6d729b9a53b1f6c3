#!/bin/sh
set -u
[ $# -ge 2 ] || { echo "usage: simulate.sh LIST TOP [+PLUSARG...]" >&2; exit 2; }
list=$1
top=$2
shift 2

# The simulator compiles and runs in one call and exits non-zero on $error or a failed assertion.
exec "${SIMULATOR_TOOL:-poppy}" sim -f "$list" --top "$top" --threads 4 "$@"
