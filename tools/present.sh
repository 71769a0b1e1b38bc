#!/usr/bin/env bash
missing=()
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "missing team tools: ${missing[*]}; they come with the machine and cannot be installed here"
  exit 1
fi
