#!/bin/sh
# Wait for a whole sign-off run

# Usage: wait_whole_signoff.sh
# A whole sign-off takes most of the machine, so only one runs at a time.
# Runs limited by --only or --early may go on beside it.
set -eu
while ps -eo args | grep "[s]ignoff.cli import main" | grep " run " | grep -v -e "--only" -e "--early" | grep -q .; do
  echo "wait_whole_signoff: a whole sign-off is running, checking again in a minute"
  sleep 60
done
echo "wait_whole_signoff: no whole sign-off is running"
