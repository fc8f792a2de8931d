#!/usr/bin/env bash
# Lohja-DEMOD lost symbol testbench runs
#
# Usage: tests/bench/run_loss.sh [plusargs entry ...]

exec env TOP=lohja_demod_loss_tb "$(dirname "$0")/run.sh" "$@"
