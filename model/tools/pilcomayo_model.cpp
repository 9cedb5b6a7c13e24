// Command-line model

#include <cstdlib>
#include <cstring>
#include <iostream>
#include <string>

#include "engine.h"

namespace {

void usage()
{
    std::cerr << "usage: pilcomayo_model --script FILE --out DIR [--dump DIR] [--lines N] [--lines-total N] [--stats]\n"
                 "                       [--ledger release|revised]\n";
}

bool parse_count(const char *text, int &value)
{
    char *end = nullptr;
    long parsed = std::strtol(text, &end, 10);
    if (!end || *end != '\0' || parsed <= 0 || parsed > 100000)
        return false;
    value = static_cast<int>(parsed);
    return true;
}

} // namespace

int main(int argc, char **argv)
{
    pilcomayo::Options options;
    std::string script;
    for (int n = 1; n < argc; ++n) {
        std::string option = argv[n];
        bool has_value = n + 1 < argc;
        if (option == "--script" && has_value) {
            script = argv[++n];
        } else if (option == "--out" && has_value) {
            options.out_dir = argv[++n];
        } else if (option == "--dump" && has_value) {
            options.dump_dir = argv[++n];
        } else if (option == "--lines" && has_value) {
            if (!parse_count(argv[++n], options.lines)) {
                std::cerr << "error: bad --lines value\n";
                return 2;
            }
        } else if (option == "--lines-total" && has_value) {
            if (!parse_count(argv[++n], options.lines_total)) {
                std::cerr << "error: bad --lines-total value\n";
                return 2;
            }
        } else if (option == "--stats") {
            options.stats = true;
        } else if (option == "--ledger" && has_value) {
            std::string kind = argv[++n];
            if (kind == "release") {
                options.ledger = pilcomayo::LedgerKind::release;
            } else if (kind == "revised") {
                options.ledger = pilcomayo::LedgerKind::revised;
            } else {
                std::cerr << "error: bad --ledger value, release or revised\n";
                return 2;
            }
        } else {
            usage();
            return 2;
        }
    }
    if (script.empty() || options.out_dir.empty()) {
        usage();
        return 2;
    }

    // Check the frame shape the panel timing accepts
    if (options.lines > 480 || options.lines_total - options.lines < 34) {
        std::cerr << "error: need LINES <= 480 and LINES_TOTAL - LINES >= 34\n";
        return 2;
    }
    return pilcomayo::run_model(options, script);
}
