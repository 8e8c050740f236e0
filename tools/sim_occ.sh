#!/bin/sh
# sim_occ.sh FILES TOP LOG [ARGUMENTS...]: the OCC simulation. The cells keep their specify blocks,
# so that an SDF named by +sdf= in the arguments times them; without one they have no delay.
set -u
files=$1
top=$2
log=$3
shift 3
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 "$@" > "$log" 2>&1
