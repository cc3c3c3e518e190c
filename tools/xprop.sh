#!/bin/sh
set -u
files=$1
log=$2
kind=${3:-rtl}
threads=${SIM_THREADS:-2}
options="--top xprop_tb --seed 1 --timescale 1ns/1ps --threads $threads --build-threads $threads"

# zero-delay cells
if [ "$kind" = netlist ]; then
    options="$options -nospecify"
fi

poppy sim -f "$files" $options > "$log" 2>&1
