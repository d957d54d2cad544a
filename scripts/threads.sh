#!/bin/bash
# Thread slots of the build machine

# Run a command once its threads fit beside those of the commands already running
# Usage: [ACA_PRIORITY=N] threads.sh COUNT COMMAND [ARGUMENT ...]
# Commands take their turns by priority (ACA_PRIORITY, 1 to 9, 5 by default, lower first) and within one
# priority in the order they asked, so a large stage is never passed over by small ones of its priority.
# A slot held by a process that is gone is freed at the next look.
set -u
count=$1
shift
slots=${ACA_SLOTS:-15}
folder=${ACA_SLOT_DIR:-/tmp/aca-slots-$(id -u)}
if (( count > slots )); then
  echo "threads: $count threads asked, more than the $slots slots" >&2
  exit 2
fi
mkdir -p "$folder/held" "$folder/queue"
priority=${ACA_PRIORITY:-5}
if [[ ! $priority =~ ^[1-9]$ ]]; then
  echo "threads: priority $priority is not 1 to 9" >&2
  exit 2
fi
ticket=$priority-$(date +%s%N)-$$
echo "$count" > "$folder/queue/$ticket"
trap 'rm -f "$folder/queue/$ticket" "$folder/held/$$"' EXIT

# Wait for this ticket's turn and for the slots
waited=0
while true; do
  exec 9> "$folder/lock"
  flock 9
  used=0
  for entry in "$folder"/held/*; do
    [ -e "$entry" ] || continue
    if kill -0 "${entry##*/}" 2> /dev/null; then
      used=$(( used + $(cat "$entry") ))
    else
      rm -f "$entry"
    fi
  done
  first=""
  for entry in $(ls "$folder/queue" | sort); do
    if kill -0 "${entry##*-}" 2> /dev/null; then
      first=$entry
      break
    fi
    rm -f "$folder/queue/$entry"
  done
  if [ "$first" = "$ticket" ] && (( used + count <= slots )); then
    echo "$count" > "$folder/held/$$"
    rm -f "$folder/queue/$ticket"
    flock -u 9
    exec 9>&-
    break
  fi
  flock -u 9
  exec 9>&-
  if (( waited == 0 )); then
    echo "threads: waiting for $count of $slots slots ($used held)" >&2
  fi
  waited=1
  sleep 5
done

# Run the command, and free the slots when it ends
"$@"
