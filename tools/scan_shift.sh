#!/bin/bash
# Scan shift simulation of a netlist in Poppy: tools/scan_shift.sh FILE_LIST
set -uo pipefail

poppy sim -f "$1" -nospecify --top scan_shift_tb --seed 1 --threads 4
