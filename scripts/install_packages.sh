#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# install_packages.sh : Debian packages the checks need
# ----------------------------------------------------------------------------
set -euo pipefail

packages="make python3 tcl"
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done

if [ -n "$missing" ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
fi
