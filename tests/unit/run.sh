#!/usr/bin/env bash
# Build and run one unit testbench with Verilator.
set -euo pipefail

name=${1:?usage: tests/unit/run.sh NAME}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bench=tests/unit/${name}_tb.sv
if [[ ! -f $bench ]]; then
  echo "run.sh: no bench $bench"
  echo "UNIT FAIL"
  exit 1
fi

build=build/front/unit/$name
mkdir -p "$build"

# list the sources: package first, then the RTL, macro and cell models
models=(tb/macros/*.sv tests/unit/models/*.sv)
rtl=(rtl/vychegda_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/vychegda_pkg.sv ]] || rtl+=("$file")
done

# keep only the files that the bench reaches, starting from its top
closure() {
  local -a queue=("$bench") seen=()
  local -A visited=()
  local file word module
  while ((${#queue[@]})); do
    file=${queue[0]}
    queue=("${queue[@]:1}")
    [[ -n ${visited[$file]:-} ]] && continue
    visited[$file]=1
    seen+=("$file")
    for word in $(grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s*(#|[a-z_][A-Za-z0-9_]*\s*\()' "$file" | grep -oE '[A-Za-z_][A-Za-z0-9_]*' | sort -u); do
      for module in "${rtl[@]}" "${models[@]}"; do
        if [[ $(basename "$module" .sv) == "$word" && -z ${visited[$module]:-} ]]; then
          queue+=("$module")
        fi
      done
    done
  done
  printf '%s\n' "${seen[@]}"
}

build_bench() {
  local log=$build/verilator.log
  echo "run.sh: verilating ${name}_tb from $# files"
  if verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$build/obj" -o "${name}_tb" "$@" >"$log" 2>&1; then
    return 0
  fi
  grep -E '%Error' "$log" | head -20
  return 1
}

# build with every source; if another unit does not build yet, use only
# the files that this bench reaches
if ! build_bench "${rtl[@]}" "${models[@]}" "$bench"; then
  echo "run.sh: the full source set does not build, retrying with the bench's own files"
  mapfile -t needed < <(closure)
  ordered=(rtl/vychegda_pkg.sv)
  for file in "${needed[@]}"; do
    [[ $file == "$bench" ]] || ordered+=("$file")
  done
  ordered+=("$bench")
  if ! build_bench "${ordered[@]}"; then
    echo "UNIT FAIL"
    exit 1
  fi
fi

# run and judge the last verdict
echo "run.sh: running $name"
log=$build/run.log
set +e
"$build/obj/${name}_tb" | tee "$log"
status=${PIPESTATUS[0]}
set -e

if grep -q 'UNIT FAIL' "$log"; then
  exit 1
fi
if ((status != 0)); then
  echo "run.sh: $name exited with status $status"
  echo "UNIT FAIL"
  exit 1
fi
if ! grep -q 'UNIT PASS' "$log"; then
  echo "run.sh: $name ended without a verdict"
  echo "UNIT FAIL"
  exit 1
fi
