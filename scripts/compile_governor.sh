#!/bin/sh
# Memory governor for the bench builds of one sign-off run.
#
# Some translation units of the Verilator benches take up to 15 GB each in
# the C++ compiler, and a run compiles several builds side by side. While
# the machine's available memory is below LOW_GB, this pauses the newest
# running compiler job whose folder lies under DIR (never the last one
# running); once it is above HIGH_GB again, or no job is left running, it
# resumes the oldest paused job.
# Only compiler jobs under DIR are touched. It ends when the file STOP
# exists, and resumes every job that it paused before it ends.
#
# usage: compile_governor.sh DIR STOP [LOW_GB HIGH_GB]
set -u
dir=$(cd "$1" && pwd -P) || { echo "compile_governor.sh: no folder $1" >&2; exit 1; }
stop=$2
low=${3:-14}
high=${4:-20}

jobs_under() {
  for pid in $(pgrep -x cc1plus | sort -n); do
    cwd=$(readlink "/proc/$pid/cwd" 2>/dev/null) || continue
    case "$cwd" in "$dir"/*) echo "$pid" ;; esac
  done
}

state_of() {
  awk '{print $3}' "/proc/$1/stat" 2>/dev/null
}

while [ ! -e "$stop" ]; do
  available=$(awk '/^MemAvailable/ {print int($2 / 1048576)}' /proc/meminfo)
  running=""
  paused=""
  for pid in $(jobs_under); do
    if [ "$(state_of "$pid")" = T ]; then paused="$paused $pid"; else running="$running $pid"; fi
  done
  set -- $running
  if [ "$available" -lt "$low" ] && [ $# -gt 1 ]; then
    eval "newest=\${$#}"
    kill -STOP "$newest" && echo "compile_governor: paused $newest at ${available} GB available"
  elif [ -n "$paused" ] && { [ "$available" -ge "$high" ] || [ $# -eq 0 ]; }; then
    set -- $paused
    kill -CONT "$1" && echo "compile_governor: resumed $1 at ${available} GB available"
  fi
  sleep 2
done
for pid in $(jobs_under); do
  [ "$(state_of "$pid")" = T ] && kill -CONT "$pid"
done
exit 0
