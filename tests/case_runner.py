"""Runner for the check tests when they are called without pytest."""


def run_tests(tests):
    passed = failed = 0
    for test in tests:
        print("test: %s" % test.__name__)
        try:
            test()
            print("PASS  %s" % test.__name__)
            passed += 1
        except AssertionError as error:
            print("FAIL  %s: %s" % (test.__name__, error))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0
