#!/bin/bash
# Store unit tests with their build under the given folder.
set -euo pipefail
out=$(realpath -m "${1:-build/store}")
exec make -C "$(dirname "$0")" BUILD="$out" test
