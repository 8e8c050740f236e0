#!/bin/sh
set -u
files=$1
top=$2
log=$3
shift 3
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 --threads 1 "$@" > "$log" 2>&1
