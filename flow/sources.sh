#!/usr/bin/env bash
# Source list of dso_top: the design package, the other packages, then every other file in rtl/
set -euo pipefail
cd "$(dirname "$0")/.."
export LC_ALL=C

echo rtl/pkg/dso_pkg.sv
find rtl -name '*_pkg.sv' ! -path rtl/pkg/dso_pkg.sv | sort
find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
