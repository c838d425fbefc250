#!/usr/bin/env bash
# Runs a command in a session of its own and writes its wall time and the
# peak of the summed resident memory of all its processes, sampled every
# five seconds, to the file given first. The command's exit status is kept.
set -u
record=$1
shift
start=$(date +%s)
setsid "$@" &
leader=$!
peak=0
while kill -0 "$leader" 2>/dev/null; do
    total=$(ps -o rss= -s "$leader" 2>/dev/null | awk '{ sum += $1 } END { print sum + 0 }')
    [ "$total" -gt "$peak" ] && peak=$total
    sleep 5
done
wait "$leader"
status=$?
elapsed=$(( $(date +%s) - start ))
printf 'elapsed %d s, peak %.1f GB summed over the run'"'"'s processes, exit %d\n' \
    "$elapsed" "$(echo "$peak / 1048576" | bc -l)" "$status" > "$record"
exit "$status"
