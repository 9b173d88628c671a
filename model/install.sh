#!/bin/sh
set -eu
if ! command -v rumur > /dev/null 2>&1; then
  apt-get update
  apt-get install -y rumur
fi
rumur --version
