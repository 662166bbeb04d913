#!/usr/bin/env bash
# Background make run
set -euo pipefail

cd "$(dirname "$0")/.."

if (($# < 1)); then
  echo "usage: flow/background.sh TARGET [VARIABLE=VALUE ...]" >&2
  exit 2
fi
target=$1
shift
if [[ $target == */* ]]; then
  echo "background: give a target name such as route, not a path" >&2
  exit 2
fi

# Ask make for the build folder under the same variables
assignments=()
for argument in "$@"; do
  [[ $argument =~ ^[A-Za-z_][A-Za-z0-9_]*= ]] && assignments+=("$argument")
done
build=$(make --no-print-directory -s --eval='show-build: ; @echo $(BUILD)' show-build "${assignments[@]}")
mkdir -p "$build"
pid_file=$build/$target.pid
log=$build/$target.make.log

# Refuse a second run of the same target into the same folder
if [[ -f $pid_file ]]; then
  old=$(<"$pid_file")
  if [[ $old =~ ^[0-9]+$ ]] && [[ $(ps -o comm= -p "$old" 2>/dev/null) == make ]]; then
    echo "background: make $target is still running as $old ($pid_file)" >&2
    exit 1
  fi
  rm -f "$pid_file"
fi

# Start make in its own session. The shell writes its own PID, which is the
# session and process group id, and then becomes make.
setsid bash -c 'echo $$ > "$1"; shift; exec nohup make "$@"' background "$pid_file" "$target" "$@" \
  > "$log" 2>&1 < /dev/null &

# Wait for the PID and check its process group
for _ in $(seq 50); do
  [[ -s $pid_file ]] && break
  sleep 0.1
done
if [[ ! -s $pid_file ]]; then
  echo "background: no PID in $pid_file, see $log" >&2
  exit 1
fi
pid=$(<"$pid_file")
group=$(ps -o pgid= -p "$pid" | tr -d ' ')
if [[ $group != "$pid" ]]; then
  echo "background: PID $pid is in process group ${group:-none}, see $log" >&2
  exit 1
fi
echo "background: make $target runs as PID $pid, log $log" >&2
echo "$pid"
