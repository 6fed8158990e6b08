#!/bin/bash
# sources.sh LEVEL: the RTL files of a level, one a line
set -eo pipefail
level=$1

# the design files win, else every RTL file (the slice without the top)
for json in designs/$level.json design.json; do
    if [ -f $json ] && { [ $json != design.json ] || [ $level = mastic_hn ]; }; then
        python3 -c 'import json,sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $json
        exit 0
    fi
done
ls rtl/*.sv | if [ $level = hn_slice ]; then grep -v '^rtl/mastic_hn\.sv$'; else cat; fi
