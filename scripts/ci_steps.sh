#!/usr/bin/env bash
# Runs named steps, each lane in order and the lanes side by side, and fails if any step failed.
# A step is "name=command" or "lane:name=command"; steps without a lane share one.
set -u
log_dir=${STEPS_LOG:-build/ci}
mkdir -p "${log_dir}"
TIMEFORMAT="%U %S"

step() {
    local name="$1"
    local command="$2"
    local log="${log_dir}/${name}.log"
    local start=$SECONDS
    local status=pass
    echo "=== ${name}: ${command}"
    if ! { time bash -c "${command}" >"${log}" 2>&1; } 2>"${log_dir}/${name}.cpu"; then
        status=FAIL
    fi
    local cpu
    cpu=$(awk '{printf "%.0f", $1 + $2}' "${log_dir}/${name}.cpu")
    echo "${status} $((SECONDS - start)) ${cpu}" >"${log_dir}/${name}.result"
    echo "--- ${name}: ${status} ($((SECONDS - start)) s, ${cpu} s CPU)"
}

# Steps by lane
names=()
commands=()
lanes=()
declare -A lane_steps=()
for entry in "$@"; do
    head="${entry%%=*}"
    name="${head#*:}"
    lane=main
    if [ "${head}" != "${name}" ]; then
        lane="${head%%:*}"
    fi
    if [ -z "${lane_steps[${lane}]+set}" ]; then
        lanes+=("${lane}")
        lane_steps[${lane}]=""
    fi
    lane_steps[${lane}]+=" ${#names[@]}"
    names+=("${name}")
    commands+=("${entry#*=}")
    rm -f "${log_dir}/${name}.result" "${log_dir}/${name}.cpu"
done

# Lanes side by side
start=$SECONDS
pids=()
for lane in "${lanes[@]}"; do
    (
        for index in ${lane_steps[${lane}]}; do
            step "${names[${index}]}" "${commands[${index}]}"
        done
    ) &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "${pid}"
done

# Summary in the order given; a step with no result did not finish
passed=0
failed=0
failures=()
echo
for name in "${names[@]}"; do
    status=none
    seconds=
    cpu=
    if [ -s "${log_dir}/${name}.result" ]; then
        read -r status seconds cpu <"${log_dir}/${name}.result"
    fi
    case "${status}" in
        pass)
            passed=$((passed + 1))
            printf '%-12s pass %6s s %7s s CPU\n' "${name}" "${seconds}" "${cpu}"
            ;;
        FAIL)
            failed=$((failed + 1))
            failures+=("${name}")
            printf '%-12s FAIL %6s s %7s s CPU\n' "${name}" "${seconds}" "${cpu}"
            ;;
        *)
            failed=$((failed + 1))
            failures+=("${name}")
            printf '%-12s FAIL, did not finish\n' "${name}"
            ;;
    esac
done
for name in "${failures[@]}"; do
    echo
    echo "--- ${name}: last lines of ${log_dir}/${name}.log"
    tail -n 40 "${log_dir}/${name}.log" 2>/dev/null
done

echo
if [ "${failed}" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed, $((SECONDS - start)) s"
[ "${failed}" -eq 0 ]
