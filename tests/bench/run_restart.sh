#!/usr/bin/env bash
# Lohja-DEMOD lane restart testbench runs
#
# Usage: tests/bench/run_restart.sh [plusargs entry ...]

exec env TOP=lohja_demod_restart_tb "$(dirname "$0")/run.sh" "$@"
