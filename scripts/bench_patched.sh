#!/bin/bash
# Bench of a patched copy of the sources: bench_patched.sh PATCH COPY_DIR CORES
set -euo pipefail

patch_file=$(realpath "$1")
copy=$2
cores=$3
rm -rf "$copy"
mkdir -p "$copy"
tar -c --exclude=./build --exclude=./.git . | tar -x -C "$copy"
patch -s -p1 -d "$copy" < "$patch_file"

# The copy's sign-off goes to the copy's own build folder
cd "$copy"
signoff run signoff/nprach.toml --only design,bench -j "$cores" --out build/signoff/bench
