#!/usr/bin/env bash
# Stop a background make run
set -euo pipefail

cd "$(dirname "$0")/.."

if (($# < 1)); then
  echo "usage: flow/stop.sh TARGET [VARIABLE=VALUE ...]" >&2
  exit 2
fi
target=$1
shift

# Read the PID that flow/background.sh wrote
assignments=()
for argument in "$@"; do
  [[ $argument =~ ^[A-Za-z_][A-Za-z0-9_]*= ]] && assignments+=("$argument")
done
build=$(make --no-print-directory -s --eval='show-build: ; @echo $(BUILD)' show-build "${assignments[@]}")
pid_file=$build/$target.pid
if [[ ! -f $pid_file ]]; then
  echo "stop: no $pid_file" >&2
  exit 1
fi
pid=$(<"$pid_file")
if [[ ! $pid =~ ^[0-9]+$ ]]; then
  echo "stop: $pid_file does not hold a PID" >&2
  exit 1
fi

# Check that the process is the make run started from this folder
refuse() {
  echo "stop: refusing PID $pid: $1" >&2
  exit 1
}
[[ -d /proc/$pid ]] || refuse "not running"
[[ $(stat -c %u "/proc/$pid") == "$(id -u)" ]] || refuse "owned by another user"
[[ $(ps -o pgid= -p "$pid" | tr -d ' ') == "$pid" ]] || refuse "not a process group leader"
[[ $(ps -o comm= -p "$pid") == make ]] || refuse "not make"
[[ $(readlink "/proc/$pid/cwd") == "$(pwd -P)" ]] || refuse "runs in another folder"
mapfile -d '' arguments < "/proc/$pid/cmdline"
[[ ${arguments[1]:-} == "$target" ]] || refuse "not make $target"

# End the process group and wait for it
echo "stop: ending process group $pid (make $target)" >&2
kill -- "-$pid"
for _ in $(seq 60); do
  kill -0 -- "-$pid" 2> /dev/null || { echo "stop: process group $pid ended" >&2; exit 0; }
  sleep 0.5
done
echo "stop: process group $pid still running after 30 s" >&2
exit 1
