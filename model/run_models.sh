#!/usr/bin/env bash
# =============================================================================
# run_models.sh
# Builds and runs the Murphi models with rumur
# =============================================================================
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${1:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MODEL FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

failures=0

# -----------------------------------------------------------------------------
# run NAME SOURCE EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the text of the property that must fail
# -----------------------------------------------------------------------------
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local copy=$out_dir/$name.m
  cp "$model_dir/$source" "$copy"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key *: " "$copy"; then
      echo "MODEL FAIL: $name: constant $key not found"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $key *: *\)[^;]*;/\1$value;/" "$copy"
  done

  if ! rumur --quiet --threads "$threads" --pack-state off \
       --set-capacity 268435456 "$copy" --output "$out_dir/$name.c" \
       || ! cc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread; then
    echo "MODEL FAIL: $name: build failed"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out_dir/$name" > "$out_dir/$name.log" 2>&1
  local status=$? seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out_dir/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "MODEL FAIL: $name: over $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out_dir/$name.log"; then
      echo "MODEL PASS: $name: $states in $seconds s"
    else
      echo "MODEL FAIL: $name: $(grep -m1 -E 'failed|violated|deadlock|undefined' "$out_dir/$name.log")"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$out_dir/$name.log"; then
      echo "MODEL PASS: $name: fails as expected ($expect) after $states in $seconds s"
    else
      echo "MODEL FAIL: $name: expected a failure of \"$expect\", see $out_dir/$name.log"
      failures=$((failures + 1))
    fi
  fi
}

# -----------------------------------------------------------------------------
# Bank and L2 messages
# -----------------------------------------------------------------------------
run bank_messages                  bank_messages.m pass
run bank_messages_no_rule2         bank_messages.m "lookup returned a stale nibble"         RULE2=false
run bank_messages_no_rule3         bank_messages.m "newest nibble owned by buffer or array" RULE3=false
run bank_messages_no_rule5         bank_messages.m "fill read passed an unacknowledged"     RULE5=false
run bank_messages_no_fill_inv      bank_messages.m "newest nibble owned by buffer or array" FILL_ERR_INV=false
run bank_messages_no_drain_end     bank_messages.m "every request is answered"              DRAIN_ERR_END=false

# -----------------------------------------------------------------------------
# Commit pipeline
# -----------------------------------------------------------------------------
run commit_pipeline                commit_pipeline.m pass
run commit_pipeline_no_rule1       commit_pipeline.m "access missed the youngest older store" RULE1=false
run commit_pipeline_no_rule6       commit_pipeline.m "access missed the youngest older store" RULE6=false
run commit_pipeline_no_same_cycle  commit_pipeline.m "access missed the youngest older store" SAME_CYCLE=false
run commit_latency_9_slots         commit_pipeline.m pass \
    LOADS_ONLY=true CONTINUOUS=true ONE_MISS=true OTHER_BANK=true TRACK_AGE=true NBANK=4 NVQ=2 NSLOT=9 LAT_LIMIT=9
run commit_latency_9_slots_tight   commit_pipeline.m "hit latency over the limit" \
    LOADS_ONLY=true CONTINUOUS=true ONE_MISS=true OTHER_BANK=true TRACK_AGE=true NBANK=4 NVQ=2 NSLOT=9 LAT_LIMIT=8
run commit_latency_10_slots        commit_pipeline.m "hit latency over the limit" \
    LOADS_ONLY=true CONTINUOUS=true ONE_MISS=true OTHER_BANK=true TRACK_AGE=true NBANK=4 NVQ=2 NSLOT=10 LAT_LIMIT=9

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL: $failures run(s) failed"
  exit 1
fi
echo "MODEL PASS"
