// ============================================================================
// power_phases.cpp    Netlist replay with toggles and high time per window
// ============================================================================

#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vmimetite_rsp.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

[[noreturn]] void fail(const std::string& message) {
    std::fflush(stdout);
    std::fprintf(stderr, "FAIL %s\n", message.c_str());
    std::exit(2);
}

struct Bit {
    bool value = false;
    bool seen = false;
    uint64_t last = 0;
    uint64_t toggles = 0;
    uint64_t high = 0;
};

struct Variable {
    std::string name;
    int width;
    int low;
    size_t first;
};

struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
};

// ============================================================================
// Counter
// ============================================================================

// The VCD writer's output is parsed as it is written, so that no dump
// reaches the disk. Only the netlist module's own nets are kept.
class Counter final : public VerilatedVcdFile {
public:
    Counter(std::string scope, std::vector<Window> windows, std::string out)
        : m_scope(std::move(scope)), m_windows(std::move(windows)), m_out(std::move(out)) {}

    bool open(const std::string&) override { return true; }
    void close() override {}

    ssize_t write(const char* data, ssize_t length) override {
        m_pending.append(data, length);
        size_t start = 0;
        for (size_t end; (end = m_pending.find('\n', start)) != std::string::npos; start = end + 1) {
            line(m_pending.data() + start, end - start);
        }
        m_pending.erase(0, start);
        return length;
    }

    void finish(uint64_t time) {
        if (!m_pending.empty()) line(m_pending.data(), m_pending.size());
        advance(time);
        if (m_next < m_windows.size()) {
            const Window& window = m_windows[m_next];
            fail("window " + window.name + " ends at " + std::to_string(window.end / 1000.0) +
                 " ns, after the end of the run at " + std::to_string(time / 1000.0) + " ns");
        }
        std::printf("COUNT %zu variables, %zu bits, %zu windows\n", m_variables.size(),
                    m_bits.size(), m_windows.size());
    }

private:
    void line(const char* text, size_t length) {
        if (length == 0) return;
        if (m_header) {
            header(std::string(text, length));
            return;
        }
        switch (text[0]) {
        case '#': advance(std::strtoull(text + 1, nullptr, 10)); break;
        case '0':
        case '1': change(std::string(text + 1, length - 1), text[0] == '1'); break;
        case 'b': {
            const char* space = static_cast<const char*>(std::memchr(text, ' ', length));
            if (!space) fail("unparsed VCD line: " + std::string(text, length));
            vector(std::string(text + 1, space - text - 1),
                   std::string(space + 1, text + length - space - 1));
            break;
        }
        case '$': break;
        default: fail("unparsed VCD line: " + std::string(text, length));
        }
    }

    void header(const std::string& text) {
        char kind[4096], name[4096], code[256];
        int width, high, low = 0;
        if (std::sscanf(text.c_str(), " $scope %4095s %4095s", kind, name) == 2) {
            m_path.push_back(name);
        } else if (text.find("$upscope") != std::string::npos) {
            if (!m_path.empty()) m_path.pop_back();
        } else if (std::sscanf(text.c_str(), " $var %4095s %d %255s %4095s", kind, &width, code,
                               name) == 4) {
            if (m_path.empty() || m_path.back() != m_scope) return;
            const char* range = std::strstr(text.c_str(), code) + std::strlen(code);
            range = std::strstr(range, name) + std::strlen(name);
            if (width > 1 && (std::sscanf(range, " [%d:%d]", &high, &low) != 2 || high < low))
                fail("no range in VCD line: " + text);
            m_codes[code].push_back(m_variables.size());
            m_variables.push_back({name, width, width > 1 ? low : 0, m_bits.size()});
            m_bits.resize(m_bits.size() + width);
        } else if (text.find("$enddefinitions") != std::string::npos) {
            m_header = false;
            if (m_variables.empty()) fail("no variable traced in scope " + m_scope);
        }
    }

    // Verilator gives nets that it proves equal one code
    const std::vector<size_t>* find(const std::string& code) {
        auto found = m_codes.find(code);
        return found == m_codes.end() ? nullptr : &found->second;
    }

    void set(Bit& bit, bool value) {
        if (!bit.seen) {
            bit.seen = true;
            bit.value = value;
            bit.last = m_time;
            return;
        }
        if (bit.value == value) return;
        if (bit.value) bit.high += m_time - bit.last;
        bit.value = value;
        bit.last = m_time;
        bit.toggles++;
    }

    void change(const std::string& code, bool value) {
        const std::vector<size_t>* variables = find(code);
        if (!variables) return;
        for (size_t index : *variables) set(m_bits[m_variables[index].first], value);
    }

    // Bit 0 of a vector is its last character
    void vector(const std::string& value, const std::string& code) {
        const std::vector<size_t>* variables = find(code);
        if (!variables) return;
        int length = value.size();
        for (size_t number : *variables) {
            const Variable& variable = m_variables[number];
            for (int index = 0; index < variable.width; index++) {
                char digit = index < length ? value[length - 1 - index] : '0';
                if (digit != '0' && digit != '1') fail("value " + value + " of " + variable.name);
                set(m_bits[variable.first + index], digit == '1');
            }
        }
    }

    void advance(uint64_t time) {
        if (time < m_time) fail("time runs backwards in the dump");
        if (!m_started && !m_windows.empty() && m_windows[0].start <= time) {
            settle(m_windows[0].start);
            clear();
            m_started = true;
        }
        while (m_next < m_windows.size() && m_windows[m_next].end <= time) {
            settle(m_windows[m_next].end);
            write(m_windows[m_next]);
            clear();
            m_next++;
        }
        m_time = time;
    }

    // High time up to a window boundary
    void settle(uint64_t time) {
        for (Bit& bit : m_bits) {
            if (bit.value) bit.high += time - bit.last;
            bit.last = time;
        }
    }

    void clear() {
        for (Bit& bit : m_bits) {
            bit.toggles = 0;
            bit.high = 0;
        }
    }

    void write(const Window& window) {
        std::string path = m_out + "/" + window.name + ".act";
        FILE* file = std::fopen(path.c_str(), "w");
        if (!file) fail("cannot write " + path);
        std::fprintf(file, "window %s %llu %llu\n", window.name.c_str(),
                     static_cast<unsigned long long>(window.start),
                     static_cast<unsigned long long>(window.end));
        for (const Variable& variable : m_variables) {
            for (int index = 0; index < variable.width; index++) {
                const Bit& bit = m_bits[variable.first + index];
                std::string name = variable.name;
                if (variable.width > 1) name += "[" + std::to_string(variable.low + index) + "]";
                std::fprintf(file, "%s %llu %llu\n", name.c_str(),
                             static_cast<unsigned long long>(bit.toggles),
                             static_cast<unsigned long long>(bit.high));
            }
        }
        if (std::fclose(file) != 0) fail("cannot write " + path);
    }

    std::string m_scope;
    std::vector<Window> m_windows;
    std::string m_out;
    std::string m_pending;
    bool m_header = true;
    bool m_started = false;
    std::vector<std::string> m_path;
    std::unordered_map<std::string, std::vector<size_t>> m_codes;
    std::vector<Variable> m_variables;
    std::vector<Bit> m_bits;
    uint64_t m_time = 0;
    size_t m_next = 0;
};

// ============================================================================
// Inputs
// ============================================================================

// Bits of the recorded input word, most significant field first
class Inputs {
public:
    explicit Inputs(const std::string& hex) {
        for (char digit : hex) {
            int value = std::isdigit(digit) ? digit - '0' : std::tolower(digit) - 'a' + 10;
            if (value < 0 || value > 15) fail("input word " + hex);
            for (int bit = 3; bit >= 0; bit--) m_bits.push_back((value >> bit) & 1);
        }
        m_next = m_bits.size() - 132;
    }

    uint64_t take(int width) {
        uint64_t value = 0;
        for (int index = 0; index < width; index++) value = (value << 1) | m_bits[m_next++];
        return value;
    }

private:
    std::vector<int> m_bits;
    size_t m_next;
};

}  // namespace

// ============================================================================
// Replay
// ============================================================================

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // +window=NAME:START:END in ps, back to back, +inputs=FILE, +out=DIR,
    // +end=PS for the end of the run
    std::vector<Window> windows;
    std::string inputs_path, out = ".";
    uint64_t end_ps = 0;
    for (int index = 1; index < argc; index++) {
        char name[256];
        unsigned long long start, end;
        if (std::sscanf(argv[index], "+window=%255[^:]:%llu:%llu", name, &start, &end) == 3) {
            if (end <= start) fail(std::string("empty window ") + name);
            if (!windows.empty() && windows.back().end != start)
                fail(std::string("window ") + name + " does not follow " + windows.back().name);
            windows.push_back({name, start, end});
        } else if (std::strncmp(argv[index], "+inputs=", 8) == 0) {
            inputs_path = argv[index] + 8;
        } else if (std::strncmp(argv[index], "+out=", 5) == 0) {
            out = argv[index] + 5;
        } else if (std::strncmp(argv[index], "+end=", 5) == 0) {
            end_ps = std::strtoull(argv[index] + 5, nullptr, 10);
        }
    }
    if (windows.empty() || inputs_path.empty() || end_ps == 0) fail("no windows, inputs or end given");

    auto top = std::make_unique<Vmimetite_rsp>(context.get(), "TOP");
    auto counter = std::make_unique<Counter>("mimetite_rsp", windows, out);
    auto trace = std::make_unique<VerilatedVcdC>(counter.get());
    top->trace(trace.get(), 99);
    trace->open("counter");

    std::ifstream stream(inputs_path);
    if (!stream) fail("cannot read " + inputs_path);
    std::string line;
    std::vector<std::pair<uint64_t, std::string>> changes;
    while (std::getline(stream, line)) {
        std::istringstream fields(line);
        unsigned long long time;
        std::string word;
        if (!(fields >> time >> word)) fail("unparsed input line: " + line);
        if (!changes.empty() && changes.back().first == time) {
            changes.back().second = word;
        } else {
            changes.push_back({time, word});
        }
    }
    if (changes.empty()) fail("no input recorded in " + inputs_path);

    // Words and targets are counted at each rising clk edge, as in the
    // testbench run, to show that the replay matches it
    uint64_t words = 0, targets = 0, first_word = 0, last_target = 0;
    for (const auto& [time, word] : changes) {
        if (time < context->time()) fail("input times run backwards");
        context->time(time);
        Inputs inputs(word);
        uint8_t clk = inputs.take(1);
        if (clk && !top->clk && top->rst_n) {
            if (top->smp_valid) {
                if (words++ == 0) first_word = time;
            }
            if (top->tgt_valid && top->tgt_ready) {
                targets++;
                last_target = time;
            }
        }
        top->clk = clk;
        top->rst_n = inputs.take(1);
        top->smp_valid = inputs.take(1);
        top->smp_tag = inputs.take(2);
        top->smp_data = inputs.take(64);
        top->tgt_ready = inputs.take(1);
        top->pclk = inputs.take(1);
        top->presetn = inputs.take(1);
        top->apb_psel = inputs.take(1);
        top->apb_penable = inputs.take(1);
        top->apb_pwrite = inputs.take(1);
        top->apb_paddr = inputs.take(12);
        top->apb_pwdata = inputs.take(32);
        top->tck = inputs.take(1);
        top->trst_n = inputs.take(1);
        top->tms = inputs.take(1);
        top->tdi = inputs.take(1);
        top->scan_en = inputs.take(1);
        top->scan_in = inputs.take(8);
        top->eval();
        trace->dump(time);
    }
    if (end_ps < context->time()) fail("the run ends before its last input change");
    context->time(end_ps);
    top->eval();
    trace->dump(end_ps);
    trace->flush();
    counter->finish(end_ps);
    top->final();

    std::printf("REPLAY words %llu targets %llu first_word_ps %llu last_target_ps %llu\n",
                static_cast<unsigned long long>(words), static_cast<unsigned long long>(targets),
                static_cast<unsigned long long>(first_word),
                static_cast<unsigned long long>(last_target));
    return 0;
}
