#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
failed=0

if ! command -v rumur >/dev/null; then
    echo "model: rumur not found (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$out"

# Translate, compile and run one model, leaving its output in $out/NAME.log
check() {
    local name=$1 source=$2
    shift 2
    rumur --threads 2 --quiet "$@" --output "$out/$name.c" "$source" || return 2
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
    timeout $limit "$out/$name" </dev/null >"$out/$name.log" 2>&1
}

# MODELS
sed 's/^  BUFFER: 2; /  BUFFER: 5; /' "$root/model/link.m" >"$out/link_5.m"
if ! grep -q '^  BUFFER: 5; ' "$out/link_5.m"; then
    echo "model: could not set the link buffer to 5 entries" >&2
    exit 1
fi

sed 's/^  DEPTH: 5; /  DEPTH: 6; /; s/^  INPUT: 2; /  INPUT: 3; /' "$root/model/pipeline.m" >"$out/pipeline_3.m"
if [ "$(grep -c -e '^  DEPTH: 6; ' -e '^  INPUT: 3; ' "$out/pipeline_3.m")" != 2 ]; then
    echo "model: could not set the accumulate input to 3 cycles" >&2
    exit 1
fi

for entry in link:$root/model/link.m link_5:$out/link_5.m pipeline:$root/model/pipeline.m pipeline_3:$out/pipeline_3.m; do
    name=${entry%%:*}
    start=$SECONDS
    check "$name" "${entry#*:}"
    status=$?
    states=$(grep -o '[0-9]* states' "$out/$name.log" 2>/dev/null | tail -1)
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "PASS $name ($states, $((SECONDS - start)) s)"
    elif [ $status -eq 124 ]; then
        echo "FAIL $name: over $limit s"
        failed=1
    else
        echo "FAIL $name: see $out/$name.log"
        failed=1
    fi
done

# MUTANTS
# Every case must fail, and with its own message. The liveness cases run without the deadlock check.
cases=$(cat <<'EOF'
model_link_extra_credit - credits and entries add up to the buffer size
model_link_credit_full_buffer - sender holds more credits than the buffer has entries
model_link_credit_on_arrival - flit arrived with no free buffer entry
model_link_late_alive - credits and entries add up to the buffer size
model_link_no_clear - flit accepted by a receiver in reset
model_link_send_in_drain - flit arrived while the receiver was not expecting one
model_link_short_drain - credit reached a sender in reset
model_link_single_copy - output got a flit out of order, twice or after a loss
model_link_sender_credits_lost - deadlock
model_link_sender_credits_lost live liveness property "every credit returns once resets end" violated
model_pipeline_drain_race - accumulate input is not the sum of the previous weight on the pair
model_pipeline_no_result_forward - accumulate input is not the sum of the previous weight on the pair
model_pipeline_no_buffer_forward - accumulate input is not the sum of the previous weight on the pair
model_pipeline_buffer_over_result - accumulate input is not the sum of the previous weight on the pair
model_pipeline_oldest_buffer_entry - accumulate input is not the sum of the previous weight on the pair
model_pipeline_reuse_distance_two - accumulate input is not the sum of the previous weight on the pair
model_pipeline_store_no_wait - accumulate input is not the sum of the previous weight on the pair
model_pipeline_act_no_wait - activation read is not the latest write
model_pipeline_send_early - send read a word that is not the latest write
model_pipeline_send_overtaken - send read a word that is not the latest write
model_pipeline_drain_youngest - write landed over a newer value
model_pipeline_buffer_room - write buffer overflow
model_pipeline_bank_twice - bank used twice in one cycle
model_pipeline_one_cycle_issue - deadlock
model_pipeline_one_cycle_issue live liveness property "every operation completes" violated
EOF
)

for file in "$root"/tests/cases/model_*.patch; do
    if ! grep -q "^$(basename "$file" .patch) " <<<"$cases"; then
        echo "FAIL $(basename "$file"): no expected message in run.sh"
        failed=1
    fi
done

# Each case is a patch of its model, applied to a copy under $out.
while read -r case option message; do
    base=${case#model_}
    base=${base%%_*}
    if ! patch -s -o "$out/$case.m" "$root/model/$base.m" <"$root/tests/cases/$case.patch"; then
        echo "FAIL $case: the patch no longer applies"
        failed=1
        continue
    fi
    if [ "$option" = live ]; then
        name=${case}_live
        check "$name" "$out/$case.m" --deadlock-detection off
    else
        name=$case
        check "$name" "$out/$case.m"
    fi
    status=$?
    if [ $status -eq 1 ] && grep -qF "$message" "$out/$name.log"; then
        echo "PASS $name fails: $message"
    else
        echo "FAIL $name: expected \"$message\", see $out/$name.log"
        failed=1
    fi
done <<<"$cases"

exit $failed
