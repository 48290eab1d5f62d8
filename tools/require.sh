#!/usr/bin/env bash
# Tools that the checks need

# Fail at once on a missing tool, since a check that cannot run is never a pass
status=0
for tool in signoff make patch python3 verilator openroad gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" >/dev/null; then
    echo "require: $tool is not installed"
    status=1
  fi
done
exit $status
