#!/usr/bin/env python3
# python3 views_truncate.py VIEWS_DIR COPY_DIR VIEW [FRACTION]
# links every view of VIEWS_DIR into COPY_DIR except VIEW, which is cut to the
# given fraction of its bytes (0 leaves it empty); then
#   make views-check VIEWS_DIR=COPY_DIR
# must fail
import os
import sys

views_dir, copy_dir, damaged = sys.argv[1:4]
fraction = float(sys.argv[4]) if len(sys.argv) > 4 else 0.5

os.makedirs(copy_dir, exist_ok=True)
for name in os.listdir(views_dir):
    source = os.path.join(views_dir, name)
    target = os.path.join(copy_dir, name)
    if not os.path.isfile(source):
        continue
    if os.path.lexists(target):
        os.remove(target)
    if name != damaged:
        os.symlink(os.path.abspath(source), target)
        continue
    size = int(os.path.getsize(source) * fraction)
    with open(source, "rb") as whole, open(target, "wb") as cut:
        cut.write(whole.read(size))
    print(f"views_truncate: {name} cut to {size} of {os.path.getsize(source)} bytes in {copy_dir}")
