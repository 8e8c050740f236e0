#!/bin/sh
set -u
poppy sim -f "$1" --top "$2" --seed 1 --threads 1 > "$3" 2>&1
