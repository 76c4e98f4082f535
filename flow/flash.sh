#!/bin/sh
# Usage: flow/flash.sh OUT_DIR GOLDEN_BIT UPGRADE_BIT
# Assembles the dual-boot flash image and checks it, a copy whose upgrade
# write was cut off, and a copy with a wrong jump table.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
golden=$2
upgrade=$3
mkdir -p "$out"

# A seed that missed a clock leaves no bitstream, so say which image is missing.
for image in "$golden" "$upgrade"; do
  if [ ! -s "$image" ]; then
    echo "FAIL flash: no bitstream $image (did its route meet every clock?)"
    exit 1
  fi
done

flash_mbit=128
golden_addr=0x400000
check="python3 $root/flow/flash_image.py --golden $golden --upgrade $upgrade --golden-addr $golden_addr --flash-mbit $flash_mbit"

# ASSEMBLY
# The upgrade is the primary image at 0. In golden mode ecpmulti needs one
# more image after the golden one, so a second copy of it sits at 0x800000.
ecpmulti --input "$upgrade" --input "$golden" --address 0x800000 \
  --golden "$golden" --goldenaddr $golden_addr \
  --flashsize $flash_mbit --output "$out/flash.bin" > "$out/ecpmulti.log" 2>&1
status=0
$check "$out/flash.bin" > "$out/flash_check.txt" || status=1
cat "$out/flash_check.txt"
[ $status = 0 ] || exit 1

# UPGRADE WRITE CUT OFF
# Everything of the primary image after its first 512 KB is left erased.
python3 -c "
import sys
data = bytearray(open(sys.argv[1], 'rb').read())
data[0x80000:int(sys.argv[3], 0)] = b'\xff' * (int(sys.argv[3], 0) - 0x80000)
open(sys.argv[2], 'wb').write(data)
" "$out/flash.bin" "$out/flash_cut.bin" $golden_addr
$check "$out/flash_cut.bin" --damaged-primary > "$out/flash_cut_check.txt" || status=1
cat "$out/flash_cut_check.txt"
[ $status = 0 ] || exit 1

# WRONG JUMP TABLE
# The table is made to point at 0x200000, where no image is.
python3 -c "
import sys
data = bytearray(open(sys.argv[1], 'rb').read())
table = (int(sys.argv[3]) * 1024 * 1024 // 8 - 1) & ~0xFF
at = data.index(bytes([0x7E, 0, 0, 0, 0x03]), table)
data[at + 5:at + 8] = (0x200000).to_bytes(3, 'big')
open(sys.argv[2], 'wb').write(data)
" "$out/flash.bin" "$out/flash_bad_table.bin" $flash_mbit
if $check "$out/flash_bad_table.bin" > "$out/flash_bad_table_check.txt"; then
  echo "flash: the check passed an image whose jump table is wrong"
  exit 1
fi
grep FAIL "$out/flash_bad_table_check.txt"
echo "flash: the check fails on the wrong jump table, as it must"
