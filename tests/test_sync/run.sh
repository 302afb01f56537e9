#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# The 1.3 file clears the fail flags with done on a core reset and lets them
# follow the slices while done is high.
exec bash tests/release_fault.sh "${OUT:-build/release/test_sync}" test_sync_tb \
  tests/cases/release_1_3/test_sync.patch "the 1.3 fail flags of the MBIST result path" \
  rtl/iqc_pkg.sv rtl/iqc_sync.sv rtl/iqc_test_sync.sv tests/test_sync/test_sync_tb.sv
