#!/bin/bash
# Top datapath unit benches
set -u
cd "$(dirname "$0")/../.."

out=${TOPDP_BUILD:-build/topdp/tests}
benches="obs_crossbar lag_search_max4 lag_search lms_update"
mkdir -p "$out"

# Write the vectors, then a copy with one wrong value per bench
echo "topdp: writing vectors to $out"
python3 tests/topdp/expect.py "$out/good" || { echo "topdp: FAIL, no vectors"; exit 1; }
python3 tests/topdp/expect.py --corrupt "$out/bad" > /dev/null || { echo "topdp: FAIL, no vectors"; exit 1; }

failed=0

# Run each bench on the model's values
for bench in $benches; do
    echo "topdp: $bench"
    if poppy sim -F tests/topdp/$bench.f --top tb_$bench --seed 1 +vectors="$out/good" > "$out/$bench.log" 2>&1 \
        && grep -q "tb_$bench: PASS" "$out/$bench.log"; then
        grep "tb_$bench: PASS" "$out/$bench.log"
    else
        tail -n 20 "$out/$bench.log"
        echo "topdp: $bench FAILED (log $out/$bench.log)"
        failed=1
    fi
done

# Run each bench on a wrong value, which it must reject
for bench in $benches; do
    if poppy sim -F tests/topdp/$bench.f --top tb_$bench --seed 1 +vectors="$out/bad" > "$out/$bench.bad.log" 2>&1; then
        echo "topdp: $bench accepted a wrong expected value"
        failed=1
    elif grep -q "tb_$bench: FAIL" "$out/$bench.bad.log"; then
        echo "topdp: $bench rejects a wrong expected value"
    else
        tail -n 20 "$out/$bench.bad.log"
        echo "topdp: $bench did not run on the wrong values"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "topdp: FAIL"
    exit 1
fi
echo "topdp: PASS"
