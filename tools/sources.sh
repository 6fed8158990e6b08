#!/bin/bash
# sources.sh LEVEL [DIR]: the RTL files of a level, one a line, from the design
# files in DIR (the checkout by default, or a patched copy of a release's ECO)
set -eo pipefail
level=$1
dir=${2:-.}

# the design files win, else every RTL file (the slice without the top)
for json in $dir/designs/$level.json $dir/design.json; do
    if [ -f $json ] && { [ $json != $dir/design.json ] || [ $level = mastic_hn ]; }; then
        python3 -c 'import json,sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/" in f))' $json
        exit 0
    fi
done
ls rtl/*.sv | if [ $level = hn_slice ]; then grep -v '^rtl/mastic_hn\.sv$'; else cat; fi
