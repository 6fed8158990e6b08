#!/bin/bash
# summary.sh CELLS.RPT: cells, flops and the SLVT share of a cell usage report
set -eo pipefail
awk '
    $2 ~ /^[0-9.]+$/ && $3 ~ /_ASAP7_75t_/ {
        cells += $1
        if ($3 ~ /^(DFF|SDF)/) flops += $1
        if ($3 ~ /_SL$/) slvt += $1
        if ($3 ~ /_L$/) lvt += $1
        if ($3 ~ /_R$/) rvt += $1
    }
    $2 ~ /^[0-9.]+$/ && $3 ~ /^fake/ { macros += $1 }
    END {
        if (!cells) { print "no standard cells in the report" > "/dev/stderr"; exit 1 }
        printf "cells %d\nflops %d\nmacros %d\nslvt %d %.1f%%\nlvt %d\nrvt %d\n", cells, flops, macros, slvt, 100 * slvt / cells, lvt, rvt
    }' "$1"
