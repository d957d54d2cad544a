#!/bin/bash
# Thread slots of the build machine

# Run a command once its threads fit beside those of the commands already running
# Usage: [ACA_PRIORITY=N] threads.sh COUNT COMMAND [ARGUMENT ...]
# Commands take their turns by priority (ACA_PRIORITY, 1 to 9, 5 by default, lower first) and within one
# priority in the order they asked. A command may start ahead of earlier ones that don't fit in the free
# slots, unless one of them has waited ACA_PASS_LIMIT seconds (1,800 by default): from then on nothing passes
# it, so a large stage waits at most that long for small ones.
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
pass_limit=${ACA_PASS_LIMIT:-1800}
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
  # Walk the queue in turn order: this ticket goes if it fits and no earlier ticket fits or has waited too long
  go=0
  now=$(date +%s)
  for entry in $(ls "$folder/queue" | sort); do
    if ! kill -0 "${entry##*-}" 2> /dev/null; then
      rm -f "$folder/queue/$entry"
      continue
    fi
    if [ "$entry" = "$ticket" ]; then
      (( used + count <= slots )) && go=1
      break
    fi
    asked=${entry#*-}
    asked=${asked%-*}
    if (( used + $(cat "$folder/queue/$entry" 2> /dev/null || echo 0) <= slots || now - asked / 1000000000 >= pass_limit )); then
      break
    fi
  done
  if (( go )); then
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
