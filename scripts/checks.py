"""Result lines and database loading shared by the project's own checks."""

import os
import sys


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def finish(self, script):
        print(f"{script}: {self.failures} failed")
        sys.exit(1 if self.failures else 0)


def load(path):
    import odb

    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db, db.getChip().getBlock()
