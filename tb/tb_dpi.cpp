#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {
int passed = 0;
int failed = 0;
int quiet_failures = 0;

struct link_count {
    std::string name;
    long long sends;
};

std::vector<link_count> links;
}

// checks are counted here so that each call site stays one call
extern "C" void tb_check(int condition, const char* what)
{
    if (condition) {
        ++passed;
        std::printf("tb: pass %s\n", what);
    } else {
        ++failed;
        std::printf("tb: FAIL %s\n", what);
    }
}

// a failure that adds no pass, printed for the first twenty only
extern "C" void tb_require(int condition, const char* what)
{
    if (condition)
        return;
    ++failed;
    if (++quiet_failures <= 20)
        std::printf("tb: FAIL %s\n", what);
}

// link send checks
extern "C" int tb_link_register(const char* name)
{
    links.push_back({name, 0});
    return int(links.size()) - 1;
}

extern "C" void tb_link_checked(int link)
{
    ++links[link].sends;
}

extern "C" long long tb_link_sends(void)
{
    long long total = 0;
    for (const link_count& link : links)
        total += link.sends;
    return total;
}

// leaving here instead of through $finish keeps the result line last and sets the exit status
extern "C" void tb_finish(void)
{
    if (passed == 0 && failed == 0) {
        std::printf("tb: FAIL no check ran\n");
        ++failed;
    }
    for (const link_count& link : links)
        std::printf("tb: %s checked %lld sends against busy\n", link.name.c_str(), link.sends);
    std::printf("tb: %d passed, %d failed\n", passed, failed);
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    std::fflush(stdout);
    std::fflush(stderr);
    std::_Exit(failed == 0 ? 0 : 1);
}
