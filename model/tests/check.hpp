#ifndef CHECK_HPP
#define CHECK_HPP

#include <sstream>
#include <string>
#include <vector>

namespace check {

struct Test {
    const char* name;
    void (*body)();
};

std::vector<Test>& registry();

struct Registration {
    Registration(const char* name, void (*body)()) { registry().push_back({name, body}); }
};

void fail(const char* file, int line, const std::string& message);
int failures();

template <typename Actual, typename Expected>
bool equal(const Actual& actual, const Expected& expected, const char* text, const char* file, int line)
{
    if (actual == expected)
        return true;
    std::ostringstream message;
    message << text << ": got " << actual << ", expected " << expected;
    fail(file, line, message.str());
    return false;
}

}

#define TEST(name)                                                                  \
    static void test_##name();                                                      \
    static const check::Registration registration_##name(#name, test_##name);       \
    static void test_##name()

#define CHECK(condition) \
    ((condition) ? true : (check::fail(__FILE__, __LINE__, #condition), false))

#define CHECK_EQUAL(actual, expected) \
    check::equal((actual), (expected), #actual " == " #expected, __FILE__, __LINE__)

#define CHECK_MESSAGE(condition, text)                                \
    ([&]() -> bool {                                                  \
        if (condition)                                                \
            return true;                                              \
        std::ostringstream check_message;                             \
        check_message << #condition << ": " << text;                  \
        check::fail(__FILE__, __LINE__, check_message.str());         \
        return false;                                                 \
    }())

#endif
