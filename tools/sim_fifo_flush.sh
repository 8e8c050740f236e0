#!/bin/sh
set -u
poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads "${THREADS:-4}" > "$3" 2>&1
