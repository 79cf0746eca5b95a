#!/bin/bash
# Detailed route of an ECO round, attempt by attempt
# Usage: route_attempts.sh ROUND_DIR LOG_STEM COMMAND...
# Runs COMMAND (a session of eco/eco_route.tcl) with ECO_ROUTE_ATTEMPT,
# ECO_ROUTE_LOG_STEM and RUN_LOG_NAME_STEM set for each attempt. An attempt
# that fails and wrote
# ROUND_DIR/no_access_ATTEMPT.txt (pins without access point) is followed
# by another, up to six; any other failure stops the route.
set -u
round_dir=$1
stem=$2
shift 2
rm -f "$round_dir"/no_access_*.txt
for attempt in 1 2 3 4 5 6; do
  if ECO_ROUTE_ATTEMPT=$attempt ECO_ROUTE_LOG_STEM="${stem}_$attempt" "$@" RUN_LOG_NAME_STEM="${stem}_$attempt"; then
    echo "route_attempts: attempt $attempt routed"
    exit 0
  fi
  if [ ! -s "$round_dir/no_access_$attempt.txt" ]; then
    echo "route_attempts: attempt $attempt failed, and not for want of pin access" >&2
    exit 1
  fi
  echo "route_attempts: attempt $attempt stopped on $(wc -l < "$round_dir/no_access_$attempt.txt") pins without access point"
done
echo "route_attempts: six attempts stopped on pins without access point" >&2
exit 1
