"""Summary of a check's results: a PASS or FAIL line each, then the counts."""


def report(results):
    """Print each (name, ok, detail) and return the exit status: 1 if any failed."""
    for name, ok, detail in results:
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    failed = sum(1 for _, ok, _ in results if not ok)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0
