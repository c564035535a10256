#!/usr/bin/env bash
# Four-state simulation for the project's own checks: simulate.sh TOP SOURCE...
set -uo pipefail

top=$1
shift

if ! command -v poppy > /dev/null; then
  echo "simulate: poppy not found on the path"
  exit 2
fi

# Cell and macro models run without their specify blocks, so all delays are the models' own.
exec timeout "${SIMULATE_TIMEOUT_S:-3600}" poppy sim --top "$top" -nospecify --seed 1 --threads 3 --build-threads 3 "$@"
