#!/usr/bin/env bash
# Lohja-DEMOD lane clock stop testbench runs
#
# Usage: tests/bench/run_stop.sh [plusargs entry ...]

exec env TOP=lohja_demod_stop_tb "$(dirname "$0")/run.sh" "$@"
