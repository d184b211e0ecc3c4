#!/bin/bash
# Copy of a flat netlist with the named outputs turned into inner wires
# Usage: equiv_remove_ports.sh IN.v OUT.v PORT...
set -euo pipefail
input=$1
output=$2
shift 2

PORTS=$(IFS='|'; echo "$*") perl -ne '
  BEGIN { $ports = $ENV{PORTS}; $state = 0; }
  if ($state == 0 && /^\s*module\b/) {
    $state = 1;
    $header = "";
  }
  if ($state == 1) {
    $header .= $_;
    if ($header =~ /\)\s*;/) {
      $header =~ s{^(.*?\()(.*?)(\)\s*;.*)$}{
        $1 . join(",", grep { !/^\s*(?:$ports)\s*$/ } split(/,/, $2)) . $3
      }se;
      print $header;
      $state = 2;
    }
    next;
  }
  s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)((?:$ports)\s*;)/$1wire$2$3/;
  print;
' "$input" > "$output"

# every port must have gone from the declarations
for port in "$@"; do
  if grep -qE "^\s*output\b.*\b${port}\b" "$output"; then
    echo "$port is still an output of $output" >&2
    exit 1
  fi
done
