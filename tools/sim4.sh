#!/usr/bin/env bash
# Four-state run of a testbench in the project's simulator: sim4.sh FILELIST TOP PLUSARGS...
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --timescale 1ns/1ps --top "$top" --seed 1 --cache build/tb/sim4/cache "$@"
