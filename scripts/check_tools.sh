#!/usr/bin/env bash
# Commands and Python modules that a target needs

set -u

target=
commands=
modules=
python=${PYTHON:-python3}
while [ $# -gt 0 ]; do
  case $1 in
    --target) target=$2; shift 2 ;;
    --commands) commands=$2; shift 2 ;;
    --modules) modules=$2; shift 2 ;;
    --python) python=$2; shift 2 ;;
    *) echo "usage: scripts/check_tools.sh --target NAME --commands 'A B' --modules 'X Y' [--python PYTHON]"
       exit 2 ;;
  esac
done
if [ -z "$commands" ] && [ -z "$modules" ]; then
  echo "check_tools: FAIL, nothing to check for $target"
  exit 1
fi

# Look up every command on PATH
missing=()
for command in $commands; do
  if ! command -v "$command" > /dev/null 2>&1; then
    missing+=("command $command")
  fi
done

# Import every module in the Python that the scripts run
if [ -n "$modules" ]; then
  if ! command -v "$python" > /dev/null 2>&1; then
    missing+=("command $python")
  else
    for module in $modules; do
      if ! "$python" -c "import $module" > /dev/null 2>&1; then
        missing+=("Python module $module ($python)")
      fi
    done
  fi
fi

counted="$(echo $commands | wc -w) commands and $(echo $modules | wc -w) Python modules"
if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "check_tools: missing $item"
  done
  echo "check_tools: FAIL, make $target needs ${#missing[@]} more of $counted"
  exit 1
fi
echo "check_tools: PASS, $counted found for make $target"
