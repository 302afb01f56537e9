#!/usr/bin/env bash
set -uo pipefail

# Arguments: [OUTDIR] [CHECK...]
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${1:-build/formal/mutants}
shift $(( $# > 0 ? 1 : 0 ))
# The window-sum and block-record survivors of release 1.1 (window_19,
# moment_29) are not drawn on the gated RTL of 1.2, whose text they no
# longer match, and are left out of the default list.
checks=${*:-coef_9 window_90 window_107 window_90_proof window_107_proof solver_2 window_90_any_select window_90_proof_any_select window_90_proof_strict window_107_proof_strict solver_2_any_state solver_2_no_clear}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# MUTANT COPIES
# Each copy is the RTL module with one change, as the sign-off's mutant report
# names it, and the suffix _mutant. A change that no longer matches fails.
mutate() {
  python3 - "$@" <<'PY'
import sys
source, target, module, old, new = sys.argv[1:6]
text = open(source).read()
old = old.encode().decode("unicode_escape")
new = new.encode().decode("unicode_escape")
if text.count(old) != 1:
    sys.exit(f"{source}: the text to change appears {text.count(old)} times")
text = text.replace(old, new).replace(f"module {module}", f"module {module}_mutant", 1)
open(target, "w").write(text)
PY
}

make_mutant() {
  local check=$1 dir=$2
  case $check in
    coef_9)
      mutate rtl/iqc_coef_bank.sv "$dir/mutant.sv" iqc_coef_bank \
        "        shadow[c] <= RESET_COEF[c];" \
        "        if (c != 2) shadow[c] <= RESET_COEF[c];" ;;
    window_19*)
      mutate rtl/iqc_window.sv "$dir/mutant.sv" iqc_window \
        "        window_sum[i] <= '0;\n      end else if (change_step) begin" \
        "        window_sum[i] <= '0;\n      end\n      if (change_step && (i == 3 || !(!rst_n || bist_mode || restart))) begin" ;;
    window_90*)
      mutate rtl/iqc_window.sv "$dir/mutant.sv" iqc_window \
        "update_step <= write_step && !bist_mode;" \
        "update_step <= write_step;" ;;
    window_107*)
      mutate rtl/iqc_window.sv "$dir/mutant.sv" iqc_window \
        "    if (!rst_n || bist_mode || restart) begin\n      change_step <= 1'b0;" \
        "    if (bist_mode || restart) begin\n      change_step <= 1'b0;" ;;
    solver_*)
      # No copy: the check marks the value that the mutant changes.
      : ;;
    moment_29*)
      mutate rtl/iqc_moment_acc.sv "$dir/mutant.sv" iqc_moment_acc \
        "      if (product_valid && product_end) begin\n        block_sum" \
        "      if (1'b1) begin\n        block_sum" ;;
    *)
      echo "unknown check $check" >&2
      return 1 ;;
  esac
}

# CHECKS
# The coefficient miter is proved for all time. The window and block record
# miters hold nine 29-bit sums on each side, which the prover did not close
# within half an hour. They are checked for WINDOW_DEPTH cycles from reset,
# and their _proof checks prove them by k-induction with the invariants of
# the miter, which tie every register of the mutant to the original's.
# Sixteen cycles took every input sequence through a full window (L = 1),
# the first words of its moment stream, and MBIST and reset edges at any
# offset from a block end. With the clock gates every clock edge is a step of
# its own, and 32 steps did not finish within half an hour, so the default is
# 24 steps, twelve cycles from reset.
WINDOW_DEPTH=${WINDOW_DEPTH:-24}

# An induction trace can hold the clock for any number of steps, so the
# invariants of the window miter hold from the first edge of the first reset
# and carry over a single cycle. Its two proofs pass for all time, at 4 steps
# as well. PROOF_DEPTH sets the base case, ten cycles from power-up. A _strict
# check leaves out the mutant's own difference from the invariants, and a
# check ending in _any_select drops the rule on MBIST select. Both must fail,
# within the first ten cycles.
PROOF_DEPTH=${PROOF_DEPTH:-20}
# The slice's register groups are clocked through clock gates, whose cell
# latches the enable while the clock is low, so these proofs run with every
# clock edge a step of their own.
gates="tb/formal/clock_gate_cell.sv rtl/iqc_clock_gate.sv"
passed=0
failed=0
for check in $checks; do
  dir=$out/$check
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! make_mutant "$check" "$dir"; then
    failed=$((failed + 1))
    echo "FAIL $check (no mutant)"
    continue
  fi
  defines=
  expect=PASS
  mode=prove
  engine="abc pdr"
  case $check in
    coef_*)   top=coef_miter;   sources="rtl/iqc_reset_pipe.sv rtl/iqc_broadcast.sv $gates rtl/iqc_coef_bank.sv" ;;
    window_*) top=window_miter; sources="$gates rtl/iqc_window.sv" ;;
    moment_*) top=moment_miter; sources="$gates rtl/iqc_moment_acc.sv rtl/iqc_window.sv" ;;
    solver_*) top=solver_top; sources="rtl/iqc_skew_table_pkg.sv rtl/iqc_multiplier.sv rtl/iqc_divider.sv rtl/iqc_sqrt.sv rtl/iqc_solver.sv" ;;
  esac
  case $check in
    *_proof*)
      mode="prove\ndepth $PROOF_DEPTH"
      engine="smtbmc yices"
      defines="-DSTATE_INVARIANTS"
      case $check in
        *_strict) ;;
        *) defines="$defines -D$(echo "${check%%_proof*}" | tr a-z A-Z)" ;;
      esac ;;
    window_*|moment_*) mode="bmc\ndepth $WINDOW_DEPTH"; engine="smtbmc yices" ;;
  esac
  case $check in
    *_any_select) defines="$defines -DANY_SELECT"; expect=FAIL ;;
    *_strict) expect=FAIL ;;
    *_any_state) defines="-DANY_STATE"; expect=FAIL ;;
    *_no_clear) defines="-DMARK_NO_CLEAR"; expect=FAIL ;;
  esac
  files="rtl/iqc_pkg.sv $sources mutant.sv tb/formal/mutant_miters.sv"
  cut=
  case $check in
    solver_*)
      defines="$defines -DSOLVER_MARK"
      files="rtl/iqc_pkg.sv $sources tb/formal/mutant_miters.sv"
      cut="cutpoint"
      for wire in multiply_done multiply_product divide_done divide_overflow divide_quotient root_done root_result; do
        cut="$cut $top/w:u_solver.$wire"
      done ;;
  esac
  {
    echo "[options]"
    printf "mode $mode\n"
    case $check in
      solver_*) ;;
      *) echo "multiclock on" ;;
    esac
    echo "[engines]"
    echo "$engine"
    echo "[script]"
    echo "plugin -i slang"
    echo "read_slang --top $top $defines $(for f in $files; do basename "$f"; done | tr '\n' ' ')"
    echo "prep -top $top"
    [ -n "$cut" ] && echo "$cut"
    echo "flatten"
    echo "memory_map"
    echo "opt -full"
    echo "[files]"
    for f in $files; do
      case $f in
        mutant.sv) echo "$dir/mutant.sv" ;;
        *) echo "$root/$f" ;;
      esac
    done
  } > "$dir/$check.sby"
  start=$(date +%s)
  (cd "$dir" && timeout 1800 sby -f "$check.sby" > sby.log 2>&1)
  result=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' "$dir/sby.log" | tail -n 1 | cut -c7-)
  seconds=$(( $(date +%s) - start ))
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
    echo "ok   $check: $result as expected, ${seconds} s"
  else
    failed=$((failed + 1))
    echo "FAIL $check: ${result:-no result}, expected $expect, ${seconds} s"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
