#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <mutex>
#include <thread>
#include <unistd.h>

#include "check.hpp"

namespace check {

namespace {

int test_failures = 0;
int printed = 0;
constexpr int kPrintLimit = 12;
int time_limit_seconds = 240;

std::mutex progress_mutex;
const char* running = "";
int passed = 0;
int failed = 0;

}

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

void fail(const char* file, int line, const std::string& message)
{
    ++test_failures;
    if (printed++ < kPrintLimit)
        std::printf("  %s:%d: %s\n", file, line, message.c_str());
    else if (printed == kPrintLimit + 1)
        std::printf("  further failures of this test not shown\n");
}

int failures() { return test_failures; }

}

static bool selected(const char* name, int argc, char** argv)
{
    if (argc < 2)
        return true;
    for (int i = 1; i < argc; ++i)
        if (std::strstr(name, argv[i]))
            return true;
    return false;
}

// a hung test must end the run as a failure, so a watchdog thread exits with the summary
static void watchdog()
{
    std::this_thread::sleep_for(std::chrono::seconds(check::time_limit_seconds));
    std::lock_guard<std::mutex> lock(check::progress_mutex);
    std::printf("FAIL %s (time limit of %d s)\n", check::running, check::time_limit_seconds);
    std::printf("unit_tests: %d passed, %d failed\n", check::passed, check::failed + 1);
    std::fflush(stdout);
    _exit(1);
}

int main(int argc, char** argv)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    if (const char* limit = std::getenv("UNIT_TESTS_TIME_LIMIT"))
        check::time_limit_seconds = std::max(1, std::atoi(limit));
    std::thread(watchdog).detach();

    auto run_start = std::chrono::steady_clock::now();
    for (const check::Test& test : check::registry()) {
        if (!selected(test.name, argc, argv))
            continue;
        {
            std::lock_guard<std::mutex> lock(check::progress_mutex);
            check::running = test.name;
        }
        check::test_failures = 0;
        check::printed = 0;

        auto start = std::chrono::steady_clock::now();
        try {
            test.body();
        } catch (const std::exception& error) {
            check::fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
        } catch (...) {
            check::fail(__FILE__, __LINE__, "unknown exception");
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

        std::lock_guard<std::mutex> lock(check::progress_mutex);
        bool ok = check::test_failures == 0;
        std::printf("%s %s (%.2f s)\n", ok ? "pass" : "FAIL", test.name, seconds);
        if (ok)
            ++check::passed;
        else
            ++check::failed;
    }

    std::lock_guard<std::mutex> lock(check::progress_mutex);
    double total = std::chrono::duration<double>(std::chrono::steady_clock::now() - run_start).count();
    std::printf("unit_tests: run time %.1f s\n", total);
    if (check::passed + check::failed == 0)
        std::printf("unit_tests: no test selected\n");
    std::printf("unit_tests: %d passed, %d failed\n", check::passed, check::failed);
    std::fflush(stdout);
    return (check::failed == 0 && check::passed > 0) ? 0 : 1;
}
