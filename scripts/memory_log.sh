#!/bin/bash
# Writes the machine's used memory (total less available, in MB) to FILE every INTERVAL seconds, with the time,
# until the process PID ends. Usage: memory_log.sh PID FILE [INTERVAL]
set -u
pid=$1
file=$2
interval=${3:-30}
: > "$file"
while kill -0 "$pid" 2>/dev/null; do
    used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {avail = $2} END {printf "%d", (total - avail) / 1024}' \
        /proc/meminfo)
    echo "$(date -u +%H:%M:%S) $used" >> "$file"
    sleep "$interval"
done
