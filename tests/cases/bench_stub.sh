#!/bin/bash
# Stands in for a testbench binary in the failing cases of the bench runner: each +test= name acts out one
# way that a run can end.
case "$1" in
  +test=pass) echo "some output"; echo "BENCH PASS"; echo "- stub.sv:1: Verilog \$finish" ;;
  +test=fail) echo "BENCH FAIL: planted"; echo "BENCH PASS" ;;
  +test=crash) echo "BENCH PASS"; kill -SEGV $$ ;;
  +test=hang) echo "started"; sleep 30 ;;
  +test=assertion) echo "%Error: stub.sv:1: Assertion failed in stub"; echo "BENCH PASS" ;;
  +test=trailing) echo "BENCH PASS"; echo "more output" ;;
  +test=silent) ;;
  *) echo "unknown case $1"; exit 3 ;;
esac
