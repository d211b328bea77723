#!/bin/sh
# Run a model with one rule switched off and require an error trace
set -u
model=$1
fault=$2
build=$3

name=$build/$model-$fault
sed "s/^  $fault: true;/  $fault: false;/" $model.m > $name.m
grep -q "^  $fault: false;" $name.m || { echo "$fault: no such switch in $model.m"; exit 1; }
rumur --deadlock-detection stuck --threads ${THREADS:-2} --output $name.c $name.m > /dev/null || exit 1
gcc -O2 -mcx16 -o $name $name.c -lpthread || exit 1

if $name > $name.log 2>&1; then
  echo "$model $fault: no counterexample found"
  exit 1
fi
echo "$model $fault: $(grep -A2 'error trace for' $name.log | sed -n 3p | sed 's/^[[:space:]]*//; s/^.*: //')"
