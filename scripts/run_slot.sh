#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_slot.sh    Runs a command in one of a few shared slots
# ---------------------------------------------------------------------------
# run_slot.sh FOLDER SLOTS COMMAND...
#
# Waits until one of SLOTS lock files in FOLDER is free, holds it while the
# command runs and exits with the command's status. make signoff runs its
# sign-off chains side by side, and only two whole sign-off runs fit in the
# machine's memory at once.
set -u
folder=$1
slots=$2
shift 2
mkdir -p "$folder"

while true; do
    for slot in $(seq 1 "$slots"); do
        exec {lock}>"$folder/slot_$slot"
        if flock -n "$lock"; then
            echo "run_slot: slot $slot of $slots from $(date +%H:%M:%S)"
            "$@"
            exit $?
        fi
        exec {lock}>&-
    done
    sleep 10
done
