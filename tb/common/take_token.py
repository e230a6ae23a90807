import os
import select
import sys
import time


# Prints one jobserver token in hex and returns 0, or returns 1 when none came within the wait. The pool is opened
# again without blocking, because a plain read after select blocks for good when another script takes the token
# between the two, which bash's read -t does not prevent.
def main():
    descriptor = int(sys.argv[1])
    deadline = time.monotonic() + float(sys.argv[2])
    pool = os.open(f"/proc/self/fd/{descriptor}", os.O_RDONLY | os.O_NONBLOCK)
    while True:
        left = deadline - time.monotonic()
        if left <= 0:
            return 1
        ready, _, _ = select.select([pool], [], [], left)
        if not ready:
            return 1
        try:
            token = os.read(pool, 1)
        except BlockingIOError:
            continue
        if not token:
            return 1
        print(token.hex())
        return 0


if __name__ == "__main__":
    sys.exit(main())
