#!/bin/bash
# A stand-in for a detailed route session, for tests/cases/route_retry/run.sh. STUB_MODE picks its behaviour:
# twice: stops with DRT-1231 on a new pin while fewer than two pins are listed in RETRY_PINS, then routes;
# same: stops on the same pin every run; other: fails with another error; always: stops on a new pin every run.
n=$(grep -c . "$RETRY_PINS")
case "$STUB_MODE" in
  twice)
    if [ "$n" -lt 2 ]; then
      echo "[INFO DRT-0195] Start 2nd optimization iteration."
      echo "[ERROR DRT-1231] Pin u_a.q\\[$n\\]\$_DFF_P_/SI does not have access point"
      exit 1
    fi
    echo "eco repair route: 1 violation markers in the database" ;;
  same)
    echo "[ERROR DRT-1231] Pin u_a.q\\[0\\]\$_DFF_P_/SE does not have access point"
    exit 1 ;;
  other)
    echo "[ERROR DRT-0073] No access point for a pin."
    exit 1 ;;
  always)
    echo "[ERROR DRT-1231] Pin u_b.q\\[$n\\]\$_DFF_P_/SI does not have access point"
    exit 1 ;;
esac
