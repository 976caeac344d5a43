#!/bin/sh
# Rewrites a stage's stamp only when the content of its inputs has changed.
# Arguments: the stamp, then input files and NAME=VALUE settings.
set -eu
stamp=$1
shift

for input in "$@"; do
  case $input in
    *=*) ;;
    *)
      if [ ! -f "$input" ]; then
        echo "stage input missing: $input" >&2
        exit 1
      fi
      ;;
  esac
done

sum=$(
  for input in "$@"; do
    case $input in
      *=*) printf '%s\n' "$input" ;;
      *) printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
  echo "inputs of $(basename "$stamp" .sum) changed"
fi
