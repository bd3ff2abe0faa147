#!/bin/sh
# Usage: run.sh [SBY_FILE]
# Every task of the file must end in a proof. A failed or undecided task, a
# missing tool or a run longer than PROOF_TIMEOUT seconds fails the run.
set -u

here=$(cd "$(dirname "$0")" && pwd)
sby_file=${1:-$here/mutant19.sby}
limit=${PROOF_TIMEOUT:-3600}
jobs=${PROOF_JOBS:-4}
build=${BUILD_DIR:-$here/../build/formal}
mkdir -p "$build" && build=$(cd "$build" && pwd)

# TOOLS
# Debian packages yosys and yosys-abc, but not sby.
need=""
for tool in yosys yosys-abc; do
    command -v "$tool" >/dev/null || need="$need $tool"
done
if [ -n "$need" ]; then
    echo "installing$need"
    if ! { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q $need; } \
        > "$build/apt.log" 2>&1; then
        echo "proof: FAIL, cannot install$need, see $build/apt.log"
        exit 1
    fi
fi
command -v sby >/dev/null || { echo "proof: FAIL, sby is missing and no apt package gives it"; exit 1; }
yosys -p "help read_slang" 2>&1 | grep -q -- "--keep-hierarchy" \
    || { echo "proof: FAIL, yosys has no read_slang with --keep-hierarchy"; exit 1; }

# PROOF
# The file names its sources relative to its own folder.
name=$(basename "$sby_file" .sby)
log=$build/$name.log
tasks=$(sed -n '/^\[tasks\]/,/^\[/p' "$sby_file" | grep -cE '^[A-Za-z0-9_]+$')
[ "$tasks" -gt 0 ] || tasks=1

start=$(date +%s)
(cd "$(dirname "$sby_file")" && \
    timeout -k 30 "$limit" sby -f -j "$jobs" --prefix "$build/$name" "$(basename "$sby_file")") > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
grep -E "summary: Elapsed clock time|DONE \(" "$log" | sed 's/^SBY [0-9:]* //'
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "proof: FAIL, undecided at the limit of $limit s, see $log"
    exit 1
fi
passed=$(grep -c "DONE (PASS, rc=0)" "$log")
if [ $status -eq 0 ] && [ "$passed" -eq "$tasks" ]; then
    echo "proof: PASS, $passed of $tasks proved, $seconds s"
    exit 0
fi
echo "proof: FAIL, $passed of $tasks proved, sby exit $status, $seconds s, see $log"
grep -E "summary: +failed assertion|ERROR" "$log" | sed 's/^SBY [0-9:]* //' | head -4
exit 1
