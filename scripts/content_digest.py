import argparse
import hashlib
import struct
import sys

# GDS records whose first 24 bytes of payload are the write and access dates
DATED_RECORDS = {0x0102, 0x0502}


def gds_content(data):
    content = bytearray(data)
    position = 0
    while position + 4 <= len(content):
        length, kind = struct.unpack(">HH", content[position:position + 4])
        if length == 0 and not any(content[position:]):
            break
        if length < 4:
            raise ValueError(f"GDS record at byte {position} is cut")
        if kind in DATED_RECORDS:
            content[position + 4:position + 28] = bytes(24)
        position += length
    return bytes(content)


def content(path):
    data = open(path, "rb").read()
    if path.endswith(".gds"):
        return gds_content(data)
    if path.endswith(".spef"):
        return b"".join(line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE"))
    return data


def digest(path):
    return hashlib.sha256(content(path)).hexdigest()


parser = argparse.ArgumentParser(description="SHA-256 of a file's content, without the dates that GDS and SPEF writers stamp")
parser.add_argument("files", nargs="*")
parser.add_argument("--check", help="record of digest and path lines to compare with")
arguments = parser.parse_args()

if not arguments.check:
    for path in arguments.files:
        print(f"{digest(path)}  {path}")
    sys.exit(0)

failed = 0
lines = [line.split() for line in open(arguments.check) if line.strip() and not line.startswith("#")]
if not lines:
    sys.exit(f"RECORD FAIL: {arguments.check} lists no file")
for words in lines:
    if len(words) != 2 or len(words[0]) != 64:
        sys.exit(f"RECORD FAIL: unparsed line in {arguments.check}: {' '.join(words)}")
    expected, path = words
    try:
        found = digest(path)
    except (OSError, ValueError) as error:
        print(f"{path}: {error}")
        failed += 1
        continue
    if found != expected:
        print(f"{path}: differs from the record")
        failed += 1
    else:
        print(f"{path}: equal")
print(f"RECORD {'FAIL' if failed else 'PASS'}: {len(lines) - failed} of {len(lines)} files equal the record")
sys.exit(1 if failed else 0)
