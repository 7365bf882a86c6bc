/* Cycle model of the write scheduler and the frequency interleaver */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define BANKS 8
#define BANK_WORDS 512
#define MAX_QUEUE 8
#define MAX_SYMBOLS 4096
#define LEAD_LIMIT 64
#define BUFFER_INPUT 4
#define IDLE_LIMIT 4000

enum kind { BYPASS, READ, MERGED, JOINED };
enum layout { PLAN, BANK_P, FLAT };

struct cell {
    int valid;
    int symbol;
    int position;
    int kind;
    int store;
    int bank;
    int address;
    int half;
    int value;
    int old;
    int data[2];
};

struct entry {
    int address;
    int data[2];
};

struct queue {
    int count;
    struct entry entry[MAX_QUEUE];
};

struct options {
    int n;
    int m;
    int wq_depth;
    int stepping_b;
    int hold;
    int layout;
    int window;
};

struct result {
    long accepted_cycles;
    long delivered_cycles;
    long cells;
    int max_queue;
    long forced_writes;
    long buffer_stalls;
    long merges;
    long joins;
    long mismatches;
    int deadlock;
    int capacity_error;
};

static int memory[BANKS][BANK_WORDS][2];
static long accept_cycle[MAX_SYMBOLS];
static long complete_cycle[MAX_SYMBOLS];
static long read_start[MAX_SYMBOLS];
static long read_end[MAX_SYMBOLS];

static int tag(int symbol, int position)
{
    return symbol * 1024 + position + 1;
}

/* store layout of one class */
struct class_layout {
    int words;
    int padded;
    int base;
};

static void build_layout(const struct options *options, struct class_layout *classes)
{
    int base = 0;
    for (int d = 1; d < options->m; d++) {
        int lines = options->n > d ? (options->n - d + options->m - 1) / options->m : 0;
        classes[d].words = (lines + 1) / 2;
        classes[d].padded = (classes[d].words + 7) / 8 * 8;
        if (options->layout == FLAT) {
            classes[d].base = base;
            base += d * classes[d].words;
        } else {
            classes[d].base = base;
            base += d * classes[d].padded / 8;
        }
    }
}

static int locate(const struct options *options, const struct class_layout *classes,
                  struct cell *cell)
{
    int m = options->m;
    int d = cell->position % m;
    cell->store = d != 0;
    if (!cell->store)
        return 0;
    int line = cell->position / m;
    int word = line / 2;
    int row = cell->symbol % d;
    cell->half = line % 2;
    if (options->layout == FLAT) {
        int flat = classes[d].base + row * classes[d].words + word;
        cell->bank = flat % BANKS;
        cell->address = flat / BANKS;
    } else {
        cell->bank = options->layout == PLAN ? (d + word) % BANKS : word % BANKS;
        cell->address = classes[d].base + row * classes[d].padded / 8 + word / 8;
    }
    return cell->address >= BANK_WORDS;
}

static int find_entry(const struct queue *queue, int address)
{
    for (int slot = 0; slot < queue->count; slot++)
        if (queue->entry[slot].address == address)
            return slot;
    return -1;
}

static int same_word(const struct cell *cell, int bank, int address)
{
    return cell->valid && cell->kind == READ && cell->bank == bank && cell->address == address;
}

static void simulate(const struct options *options, struct result *result)
{
    int n = options->n;
    int m = options->m;
    int force_at = options->wq_depth - options->stepping_b;
    int ready_at = options->wq_depth - 1 - options->stepping_b;
    int first_symbol = m;
    int last_symbol = m + options->window;
    struct class_layout classes[17];
    struct queue queues[BANKS];
    struct cell skid = {0}, head = {0}, read_stage = {0}, merge_stage = {0};
    struct cell buffer_input[BUFFER_INPUT];
    int input_count = 0;
    int in_ready = 1;
    int source_symbol = 0, source_position = 0;
    int expect_symbol = 0, expect_position = 0;
    int reading = 0, read_symbol = 0, reads_left = 0;
    long idle = 0;

    memset(result, 0, sizeof *result);
    memset(memory, 0, sizeof memory);
    memset(queues, 0, sizeof queues);
    for (int s = 0; s <= last_symbol + LEAD_LIMIT; s++)
        accept_cycle[s] = complete_cycle[s] = read_start[s] = read_end[s] = -1;
    build_layout(options, classes);

    for (long cycle = 0;; cycle++) {
        int progress = 0;

        /* write into the ping-pong buffers, waiting while the buffer is still read */
        if (input_count > 0) {
            struct cell *cell = &buffer_input[0];
            int word_write = cell->position % 2 == 1 || cell->position == n - 1;
            int older = cell->symbol - 2;
            int buffer_free = older < 0 || (read_end[older] >= 0 && read_end[older] < cycle);
            if (!word_write || buffer_free) {
                if (cell->position == n - 1)
                    complete_cycle[cell->symbol] = cycle;
                memmove(&buffer_input[0], &buffer_input[1], (input_count - 1) * sizeof buffer_input[0]);
                input_count--;
                progress = 1;
            } else {
                result->buffer_stalls++;
            }
        }

        /* read a complete buffer once the other read is done */
        if (!reading && complete_cycle[read_symbol] >= 0 && complete_cycle[read_symbol] < cycle
            && (read_symbol == 0 || read_end[read_symbol - 1] < cycle)) {
            reading = 1;
            reads_left = n;
        }
        if (reading) {
            if (reads_left == n)
                read_start[read_symbol] = cycle;
            if (--reads_left == 0) {
                read_end[read_symbol] = cycle;
                reading = 0;
                read_symbol++;
            }
            progress = 1;
        }
        if (read_start[last_symbol] >= 0)
            break;

        /* forced writes at the threshold stall the read stream */
        int forced[BANKS], reads[BANKS], merge_slot[BANKS], write_slot[BANKS];
        int any_forced = 0;
        int any_at_ready = 0;
        for (int b = 0; b < BANKS; b++) {
            forced[b] = queues[b].count >= force_at;
            any_forced |= forced[b];
            any_at_ready |= queues[b].count >= ready_at;
            reads[b] = 0;
            merge_slot[b] = -1;
            write_slot[b] = -1;
        }

        /* check stage: bypass, merge into the queue, join the merge stage or read */
        int advance = 0;
        if (head.valid && !any_forced && input_count == 0) {
            if (!head.store) {
                head.kind = BYPASS;
                advance = 1;
            } else {
                struct queue *queue = &queues[head.bank];
                int slot = find_entry(queue, head.address);
                if (slot >= 0) {
                    head.kind = MERGED;
                    head.old = queue->entry[slot].data[head.half];
                    merge_slot[head.bank] = slot;
                    result->merges++;
                    advance = 1;
                } else if (same_word(&merge_stage, head.bank, head.address)) {
                    head.kind = JOINED;
                    result->joins++;
                    advance = 1;
                } else {
                    if (same_word(&read_stage, head.bank, head.address)) {
                        fprintf(stderr, "N=%d M=%d: cell finds its word in the read stage\n", n, m);
                        exit(2);
                    }
                    if (queue->count < options->wq_depth) {
                        head.kind = READ;
                        reads[head.bank] = 1;
                        advance = 1;
                    }
                }
            }
        }

        /* merge stage: take out the old cell, put in the new one and any joining cell */
        int merged[2] = {0, 0};
        if (merge_stage.valid && merge_stage.kind == READ) {
            merged[0] = merge_stage.data[0];
            merged[1] = merge_stage.data[1];
            merge_stage.old = merged[merge_stage.half];
            merged[merge_stage.half] = merge_stage.value;
            if (advance && head.kind == JOINED) {
                head.old = merged[head.half];
                merged[head.half] = head.value;
            }
        }

        /* queued writes: forced, or in a cycle without a read, held while every queue is below the ready threshold */
        struct entry written[BANKS];
        int held = options->hold && !any_at_ready;
        for (int b = 0; b < BANKS; b++) {
            if (queues[b].count == 0 || !(forced[b] || (!reads[b] && !held)))
                continue;
            for (int slot = 0; slot < queues[b].count; slot++) {
                if (slot != merge_slot[b]) {
                    write_slot[b] = slot;
                    written[b] = queues[b].entry[slot];
                    break;
                }
            }
            if (forced[b])
                result->forced_writes++;
        }

        /* macro read of the read stage */
        struct cell next_merge = read_stage;
        if (read_stage.valid && read_stage.kind == READ) {
            next_merge.data[0] = memory[read_stage.bank][read_stage.address][0];
            next_merge.data[1] = memory[read_stage.bank][read_stage.address][1];
        }

        /* edge: merges, bank writes, new queue entry */
        if (advance && head.kind == MERGED)
            queues[head.bank].entry[merge_slot[head.bank]].data[head.half] = head.value;
        for (int b = 0; b < BANKS; b++) {
            struct queue *queue = &queues[b];
            int slot = write_slot[b];
            if (slot < 0)
                continue;
            memory[b][written[b].address][0] = written[b].data[0];
            memory[b][written[b].address][1] = written[b].data[1];
            memmove(&queue->entry[slot], &queue->entry[slot + 1],
                    (queue->count - slot - 1) * sizeof queue->entry[0]);
            queue->count--;
        }
        if (merge_stage.valid && merge_stage.kind == READ) {
            struct queue *queue = &queues[merge_stage.bank];
            if (queue->count >= options->wq_depth) {
                fprintf(stderr, "N=%d M=%d: queue overflow\n", n, m);
                exit(2);
            }
            queue->entry[queue->count].address = merge_stage.address;
            queue->entry[queue->count].data[0] = merged[0];
            queue->entry[queue->count].data[1] = merged[1];
            queue->count++;
        }
        for (int b = 0; b < BANKS; b++)
            if (queues[b].count > result->max_queue)
                result->max_queue = queues[b].count;

        /* edge: hand the oldest cell to the frequency interleaver, checking it */
        if (merge_stage.valid) {
            struct cell *cell = &merge_stage;
            int d = cell->position % m;
            int expected = cell->symbol >= d ? tag(cell->symbol - d, cell->position) : 0;
            int label = cell->kind == BYPASS ? cell->value : (cell->symbol >= d ? cell->old : 0);
            if (label != expected || cell->symbol != expect_symbol || cell->position != expect_position)
                result->mismatches++;
            if (++expect_position == n) {
                expect_position = 0;
                expect_symbol++;
            }
            if (input_count == BUFFER_INPUT) {
                fprintf(stderr, "N=%d M=%d: buffer input overflow\n", n, m);
                exit(2);
            }
            buffer_input[input_count++] = *cell;
            progress = 1;
        }

        /* edge: advance the stages */
        merge_stage = next_merge;
        memset(&read_stage, 0, sizeof read_stage);
        if (advance)
            read_stage = head;
        if (advance || !head.valid) {
            head = skid;
            skid.valid = 0;
        }

        /* edge: take the offered cell, the source being always valid */
        if (in_ready) {
            struct cell incoming = {0};
            incoming.valid = 1;
            incoming.symbol = source_symbol;
            incoming.position = source_position;
            incoming.value = tag(source_symbol, source_position);
            if (locate(options, classes, &incoming))
                result->capacity_error = 1;
            if (source_position == 0 && source_symbol <= last_symbol)
                accept_cycle[source_symbol] = cycle;
            if (++source_position == n) {
                source_position = 0;
                source_symbol++;
            }
            if (source_symbol >= last_symbol + LEAD_LIMIT) {
                fprintf(stderr, "N=%d M=%d: input ran ahead of the output\n", n, m);
                exit(2);
            }
            if (head.valid) {
                if (skid.valid) {
                    fprintf(stderr, "N=%d M=%d: input skid buffer overflow\n", n, m);
                    exit(2);
                }
                skid = incoming;
            } else {
                head = incoming;
            }
            progress = 1;
        }

        /* in_ready register */
        in_ready = !skid.valid;
        for (int b = 0; b < BANKS; b++)
            if (queues[b].count >= ready_at)
                in_ready = 0;

        idle = progress ? 0 : idle + 1;
        if (idle > IDLE_LIMIT || result->capacity_error) {
            result->deadlock = !result->capacity_error;
            return;
        }
    }

    result->cells = (long)n * options->window;
    result->accepted_cycles = accept_cycle[last_symbol] - accept_cycle[first_symbol];
    result->delivered_cycles = read_start[last_symbol] - read_start[first_symbol];
}

static long figure(const struct result *result)
{
    if (result->deadlock || result->capacity_error || result->accepted_cycles <= 0)
        return 0;
    long cycles = result->accepted_cycles > result->delivered_cycles
                      ? result->accepted_cycles : result->delivered_cycles;
    return 1000 * result->cells / cycles;
}

static void usage(void)
{
    fprintf(stderr,
            "usage: ilv_sweep [-d WQ_DEPTH] [-s A|B] [-q] [-l plan|bank_p|flat]\n"
            "                 [-n FIRST:LAST] [-m FIRST:LAST] [-k STRIDE:OFFSET] [-w SYMBOLS]\n");
    exit(2);
}

static void parse_range(const char *text, int *first, int *last)
{
    if (sscanf(text, "%d:%d", first, last) != 2) {
        if (sscanf(text, "%d", first) != 1)
            usage();
        *last = *first;
    }
}

int main(int argc, char **argv)
{
    struct options options = {0, 0, 4, 0, 0, PLAN, 20};
    int n_first = 1, n_last = 900, m_first = 1, m_last = 16, stride = 1, offset = 0;

    for (int i = 1; i < argc; i++) {
        const char *flag = argv[i];
        if (!strcmp(flag, "-q")) {
            options.hold = 1;
            continue;
        }
        if (i + 1 >= argc)
            usage();
        const char *value = argv[++i];
        if (!strcmp(flag, "-d"))
            options.wq_depth = atoi(value);
        else if (!strcmp(flag, "-s") && (!strcmp(value, "A") || !strcmp(value, "B")))
            options.stepping_b = value[0] == 'B';
        else if (!strcmp(flag, "-l") && !strcmp(value, "plan"))
            options.layout = PLAN;
        else if (!strcmp(flag, "-l") && !strcmp(value, "bank_p"))
            options.layout = BANK_P;
        else if (!strcmp(flag, "-l") && !strcmp(value, "flat"))
            options.layout = FLAT;
        else if (!strcmp(flag, "-n"))
            parse_range(value, &n_first, &n_last);
        else if (!strcmp(flag, "-m"))
            parse_range(value, &m_first, &m_last);
        else if (!strcmp(flag, "-k") && sscanf(value, "%d:%d", &stride, &offset) == 2)
            ;
        else if (!strcmp(flag, "-w"))
            options.window = atoi(value);
        else
            usage();
    }
    if (options.wq_depth < 2 || options.wq_depth > MAX_QUEUE || options.window < 1
        || n_first < 1 || n_last > 900 || m_first < 1 || m_last > 16 || stride < 1)
        usage();

    printf("# N M figure accepted_cycles delivered_cycles cells max_queue forced_writes"
           " buffer_stalls merges joins mismatches deadlock capacity_error\n");
    for (int n = n_first; n <= n_last; n++) {
        if ((n - n_first) % stride != offset)
            continue;
        for (int m = m_first; m <= m_last; m++) {
            struct result result;
            options.n = n;
            options.m = m;
            /* keep at least 2000 cells in the window for short symbols */
            int window = options.window;
            if (window * n < 2000)
                options.window = (2000 + n - 1) / n;
            if (m + options.window + LEAD_LIMIT >= MAX_SYMBOLS) {
                fprintf(stderr, "window too long\n");
                return 2;
            }
            simulate(&options, &result);
            options.window = window;
            printf("%d %d %ld %ld %ld %ld %d %ld %ld %ld %ld %ld %d %d\n", n, m, figure(&result),
                   result.accepted_cycles, result.delivered_cycles, result.cells,
                   result.max_queue, result.forced_writes, result.buffer_stalls, result.merges,
                   result.joins, result.mismatches, result.deadlock, result.capacity_error);
            fflush(stdout);
        }
    }
    return 0;
}
