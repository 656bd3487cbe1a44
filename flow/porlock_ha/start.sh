#!/usr/bin/env bash
# Rebuilds the start of the functional ECO: release 1.1's bank and its routed top after the
# ECO stage, from release 1.1's commit in this repository's history, with the thread counts of
# release 1.1's run, and checks the results against that run's checksums (start.sha256). The
# stage is done again only when the commit, this script or the checksums change, not their dates.
# Needs a clone with history (git clone, not a shallow one) and about 3.5 h on 10 threads.
set -euo pipefail
root=${ROOT:?}
dir=${START_DIR:?}
commit=${START_COMMIT:?}
threads=${START_THREADS:?}
sums=$root/flow/porlock_ha/start.sha256

key="$commit $(cat "$0" "$sums" | sha256sum | cut -d' ' -f1)"
if [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$key" ] && (cd "$dir/build" && sha256sum --quiet -c "$sums"); then
    echo "start: up to date ($commit)"
    exit 0
fi

git -C "$root" cat-file -e "$commit^{commit}" 2>/dev/null || {
    echo "start: commit $commit is not in this clone's history; clone the repository in full"
    exit 1
}
rm -rf "$dir"
mkdir -p "$dir/src" "$dir/build/logs"
git -C "$root" archive "$commit" | tar -x -C "$dir/src"

# the release's own make, with nothing inherited from the make that called this script
run() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u ROOT -u BUILD -u THREADS \
        make --no-print-directory -C "$dir/src" BUILD="$dir/build" "$@"
}
echo "start: bank from $commit, $(date -u +%H:%M:%S)"
run bank-final bank-views BANK_CORES="$threads" > "$dir/build/logs/start_bank.log" 2>&1 \
    || { tail -30 "$dir/build/logs/start_bank.log"; exit 1; }
echo "start: top to its ECO stage from $commit, $(date -u +%H:%M:%S)"
run top-eco NUM_CORES="$threads" > "$dir/build/logs/start_top.log" 2>&1 \
    || { tail -30 "$dir/build/logs/start_top.log"; exit 1; }
echo "start: done, $(date -u +%H:%M:%S)"

(cd "$dir/build" && sha256sum -c "$sums") || {
    echo "start: the rebuilt start differs from release 1.1's run"
    exit 1
}
echo "$key" > "$dir/stamp"
