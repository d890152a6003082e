#!/usr/bin/env bash
# Tools the build needs that a fresh machine of this kind may lack.
set -euo pipefail

missing=()
for tool in signoff openroad yosys verilator iverilog klayout make python3; do
  command -v "$tool" >/dev/null 2>&1 || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_deps: not on PATH and not installable by apt here: ${missing[*]}" >&2
  exit 1
fi

apt_packages=(bc rumur)
need=()
for package in "${apt_packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || need+=("$package")
done
if [ ${#need[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${need[@]}"
fi
