#!/bin/sh
set -eu

chain_list=$1
count=$2

# One plusarg per chain, after checking that the list holds chains 0 to count-1 in order, each on its own
# scan_in and scan_out bit and with as many flops as its length.
awk -v count="$count" '
  BEGIN {
    chain = -1
    seen = 0
  }

  function close_chain() {
    if (chain >= 0 && flops != length_of[chain]) {
      printf "%s: chain %d lists %d flops for length %d\n", FILENAME, chain, flops, length_of[chain] > "/dev/stderr"
      bad = 1
    }
  }

  /^chain / {
    close_chain()
    chain = $2
    if (chain != seen || $5 != "length" || $8 != "scan_in[" chain "]" || $10 != "scan_out[" chain "]") {
      printf "%s:%d: unexpected chain header: %s\n", FILENAME, NR, $0 > "/dev/stderr"
      bad = 1
    }
    length_of[chain] = $6
    flops = 0
    seen++
    next
  }

  NF == 1 && chain >= 0 {
    flops++
    next
  }

  NF > 0 {
    printf "%s:%d: unexpected line: %s\n", FILENAME, NR, $0 > "/dev/stderr"
    bad = 1
  }

  END {
    close_chain()
    if (seen != count) {
      printf "%s: %d chains, expected %d\n", FILENAME, seen, count > "/dev/stderr"
      bad = 1
    }
    if (bad)
      exit 1
    for (number = 0; number < count; number++)
      printf "+chain_length%d=%d\n", number, length_of[number]
  }
' "$chain_list"
