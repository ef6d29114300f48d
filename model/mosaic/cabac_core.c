/* Arithmetic coder core and residual block loops for the Python model (cabac.py). */

#include <stdint.h>
#include <stdlib.h>
#include <string.h>

#define NUM_CONTEXTS 512
#define MAX_LEVEL 32767

static uint8_t rlps_table[256];
static uint8_t next_mps[128];
static uint8_t next_lps[128];

static const int max_coeff[5] = {16, 15, 16, 4, 15};
static const int sig_offset[5] = {105, 120, 134, 149, 152};
static const int last_offset[5] = {166, 181, 195, 210, 213};
static const int abs_offset[5] = {227, 237, 247, 257, 266};

void mosaic_set_tables(const uint8_t *rlps, const uint8_t *mps, const uint8_t *lps)
{
    memcpy(rlps_table, rlps, sizeof rlps_table);
    memcpy(next_mps, mps, sizeof next_mps);
    memcpy(next_lps, lps, sizeof next_lps);
}

/* Encoder */

typedef struct {
    uint8_t ctx[NUM_CONTEXTS];
    uint32_t low;
    uint32_t range;
    uint64_t outstanding;
    int first;
    int flushed;
    uint8_t *buf;
    size_t len;
    size_t cap;
    uint32_t acc;
    int count;
    uint64_t bins;
} Encoder;

Encoder *mosaic_enc_new(void)
{
    Encoder *e = calloc(1, sizeof *e);
    if (!e)
        return NULL;
    e->range = 510;
    e->first = 1;
    e->cap = 4096;
    e->buf = malloc(e->cap);
    if (!e->buf) {
        free(e);
        return NULL;
    }
    return e;
}

void mosaic_enc_free(Encoder *e)
{
    if (e) {
        free(e->buf);
        free(e);
    }
}

void mosaic_enc_init_contexts(Encoder *e, const uint8_t *states)
{
    memcpy(e->ctx, states, NUM_CONTEXTS);
}

static void write_bit(Encoder *e, int b)
{
    e->acc = (e->acc << 1) | (uint32_t)b;
    if (++e->count == 8) {
        if (e->len == e->cap) {
            size_t cap = 2 * e->cap;
            uint8_t *buf = realloc(e->buf, cap);
            /* Stop rather than return a silently truncated slice. */
            if (!buf)
                abort();
            e->buf = buf;
            e->cap = cap;
        }
        e->buf[e->len++] = (uint8_t)e->acc;
        e->acc = 0;
        e->count = 0;
    }
}

static void put_bit(Encoder *e, int b)
{
    if (e->first)
        e->first = 0;
    else
        write_bit(e, b);
    while (e->outstanding) {
        write_bit(e, 1 - b);
        e->outstanding--;
    }
}

static void renorm_e(Encoder *e)
{
    while (e->range < 256) {
        if (e->low < 256) {
            put_bit(e, 0);
        } else if (e->low >= 512) {
            e->low -= 512;
            put_bit(e, 1);
        } else {
            e->low -= 256;
            e->outstanding++;
        }
        e->range <<= 1;
        e->low <<= 1;
    }
}

void mosaic_enc_decision(Encoder *e, int ctx, int b)
{
    uint8_t c = e->ctx[ctx];
    uint32_t r = rlps_table[((c >> 1) << 2) | ((e->range >> 6) & 3)];
    e->bins++;
    e->range -= r;
    if (b != (c & 1)) {
        e->low += e->range;
        e->range = r;
        e->ctx[ctx] = next_lps[c];
    } else {
        e->ctx[ctx] = next_mps[c];
    }
    if (e->range < 256)
        renorm_e(e);
}

void mosaic_enc_bypass(Encoder *e, int b)
{
    e->bins++;
    e->low <<= 1;
    if (b)
        e->low += e->range;
    if (e->low >= 1024) {
        put_bit(e, 1);
        e->low -= 1024;
    } else if (e->low < 512) {
        put_bit(e, 0);
    } else {
        e->low -= 512;
        e->outstanding++;
    }
}

void mosaic_enc_terminate(Encoder *e, int b)
{
    e->bins++;
    e->range -= 2;
    if (b) {
        e->low += e->range;
        e->range = 2;
        renorm_e(e);
        put_bit(e, (e->low >> 9) & 1);
        write_bit(e, (e->low >> 8) & 1);
        write_bit(e, 1);
        e->flushed = 1;
    } else if (e->range < 256) {
        renorm_e(e);
    }
}

/* Pads the last byte with zeros and returns the byte count, or -1 before a flush. */
long mosaic_enc_finish(Encoder *e)
{
    if (!e->flushed)
        return -1;
    while (e->count)
        write_bit(e, 0);
    return (long)e->len;
}

const uint8_t *mosaic_enc_data(Encoder *e)
{
    return e->buf;
}

uint64_t mosaic_enc_bins(Encoder *e)
{
    return e->bins;
}

void mosaic_enc_exp_golomb(Encoder *e, uint32_t value, int k)
{
    while (value >= (1u << k)) {
        mosaic_enc_bypass(e, 1);
        value -= 1u << k;
        k++;
    }
    mosaic_enc_bypass(e, 0);
    while (k--)
        mosaic_enc_bypass(e, (value >> k) & 1);
}

void mosaic_enc_mvd(Encoder *e, int base, int inc, int mvd)
{
    int magnitude = mvd < 0 ? -mvd : mvd;
    int prefix, k;

    if (magnitude == 0) {
        mosaic_enc_decision(e, base + inc, 0);
        return;
    }
    mosaic_enc_decision(e, base + inc, 1);
    prefix = magnitude < 9 ? magnitude : 9;
    for (k = 1; k < prefix; k++)
        mosaic_enc_decision(e, base + (k + 2 < 6 ? k + 2 : 6), 1);
    if (magnitude < 9)
        mosaic_enc_decision(e, base + (prefix + 2 < 6 ? prefix + 2 : 6), 0);
    else
        mosaic_enc_exp_golomb(e, (uint32_t)(magnitude - 9), 3);
    mosaic_enc_bypass(e, mvd < 0);
}

static int sig_inc(int cat, int i)
{
    if (cat == 3)
        return i < 2 ? i : 2;
    return i;
}

int mosaic_enc_block(Encoder *e, int cbf_ctx, int cat, const int32_t *levels)
{
    int n = max_coeff[cat];
    int last = -1;
    int i, eq1 = 0, gt1 = 0;
    int gt1_cap = cat == 3 ? 3 : 4;

    for (i = 0; i < n; i++)
        if (levels[i])
            last = i;
    if (last < 0) {
        mosaic_enc_decision(e, cbf_ctx, 0);
        return 0;
    }
    mosaic_enc_decision(e, cbf_ctx, 1);

    /* significance map */
    for (i = 0; i < last + 1 && i < n - 1; i++) {
        int inc = sig_inc(cat, i);
        if (levels[i]) {
            mosaic_enc_decision(e, sig_offset[cat] + inc, 1);
            mosaic_enc_decision(e, last_offset[cat] + inc, i == last);
        } else {
            mosaic_enc_decision(e, sig_offset[cat] + inc, 0);
        }
    }

    /* levels, last first */
    for (i = last; i >= 0; i--) {
        int32_t level = levels[i];
        int a, first;
        if (!level)
            continue;
        a = (level < 0 ? -level : level) - 1;
        first = abs_offset[cat] + (gt1 ? 0 : (1 + eq1 < 4 ? 1 + eq1 : 4));
        if (a == 0) {
            mosaic_enc_decision(e, first, 0);
            eq1++;
        } else {
            int rest = abs_offset[cat] + 5 + (gt1 < gt1_cap ? gt1 : gt1_cap);
            int k, top = a < 14 ? a : 14;
            mosaic_enc_decision(e, first, 1);
            for (k = 1; k < top; k++)
                mosaic_enc_decision(e, rest, 1);
            if (a < 14)
                mosaic_enc_decision(e, rest, 0);
            else
                mosaic_enc_exp_golomb(e, (uint32_t)(a - 14), 0);
            gt1++;
        }
        mosaic_enc_bypass(e, level < 0);
    }
    return 1;
}

/* Decoder */

typedef struct {
    uint8_t ctx[NUM_CONTEXTS];
    uint32_t range;
    uint32_t offset;
    const uint8_t *data;
    size_t pos;
    size_t end;
    uint64_t bins;
    int error;
} Decoder;

static int read_bit(Decoder *d)
{
    int b;
    if (d->pos >= d->end) {
        d->error = 1;
        return 0;
    }
    b = (d->data[d->pos >> 3] >> (7 - (d->pos & 7))) & 1;
    d->pos++;
    return b;
}

/* The caller keeps `data` alive for the life of the decoder. After an error
   every decoding call returns 0 without counting a bin, so the bin count
   stops where a decoder that raises at once would stop. */
Decoder *mosaic_dec_new(const uint8_t *data, size_t pos, size_t end)
{
    Decoder *d = calloc(1, sizeof *d);
    int i;
    if (!d)
        return NULL;
    d->data = data;
    d->pos = 8 * pos;
    d->end = 8 * end;
    d->range = 510;
    for (i = 0; i < 9; i++)
        d->offset = (d->offset << 1) | (uint32_t)read_bit(d);
    if (d->offset >= 510)
        d->error = 2;
    return d;
}

void mosaic_dec_free(Decoder *d)
{
    free(d);
}

void mosaic_dec_init_contexts(Decoder *d, const uint8_t *states)
{
    memcpy(d->ctx, states, NUM_CONTEXTS);
}

int mosaic_dec_error(Decoder *d)
{
    return d->error;
}

uint64_t mosaic_dec_bins(Decoder *d)
{
    return d->bins;
}

uint64_t mosaic_dec_position(Decoder *d)
{
    return d->pos;
}

int mosaic_dec_decision(Decoder *d, int ctx)
{
    uint8_t c = d->ctx[ctx];
    uint32_t r = rlps_table[((c >> 1) << 2) | ((d->range >> 6) & 3)];
    uint32_t rng = d->range - r;
    int b;

    if (d->error)
        return 0;
    d->bins++;
    if (d->offset >= rng) {
        b = (c & 1) ^ 1;
        d->offset -= rng;
        rng = r;
        d->ctx[ctx] = next_lps[c];
    } else {
        b = c & 1;
        d->ctx[ctx] = next_mps[c];
    }
    while (rng < 256) {
        rng <<= 1;
        d->offset = (d->offset << 1) | (uint32_t)read_bit(d);
    }
    d->range = rng;
    return b;
}

int mosaic_dec_bypass(Decoder *d)
{
    if (d->error)
        return 0;
    d->bins++;
    d->offset = (d->offset << 1) | (uint32_t)read_bit(d);
    if (d->offset >= d->range) {
        d->offset -= d->range;
        return 1;
    }
    return 0;
}

int mosaic_dec_terminate(Decoder *d)
{
    if (d->error)
        return 0;
    d->bins++;
    d->range -= 2;
    if (d->offset >= d->range)
        return 1;
    if (d->range < 256) {
        d->range <<= 1;
        d->offset = (d->offset << 1) | (uint32_t)read_bit(d);
    }
    return 0;
}

/* Returns -1 and sets the error flag when the value exceeds limit. */
long mosaic_dec_exp_golomb(Decoder *d, int k, long limit)
{
    long value = 0;
    while (mosaic_dec_bypass(d)) {
        value += 1L << k;
        k++;
        if (value > limit || d->error) {
            d->error = 3;
            return -1;
        }
    }
    while (k--)
        value += (long)mosaic_dec_bypass(d) << k;
    if (value > limit) {
        d->error = 3;
        return -1;
    }
    return value;
}

int mosaic_dec_mvd(Decoder *d, int base, int inc, long limit)
{
    int magnitude;
    if (!mosaic_dec_decision(d, base + inc))
        return 0;
    magnitude = 1;
    while (magnitude < 9 && mosaic_dec_decision(d, base + (magnitude + 2 < 6 ? magnitude + 2 : 6)))
        magnitude++;
    if (magnitude == 9) {
        long suffix = mosaic_dec_exp_golomb(d, 3, limit);
        if (suffix < 0)
            return 0;
        magnitude += (int)suffix;
    }
    return mosaic_dec_bypass(d) ? -magnitude : magnitude;
}

/* Returns 1 with levels filled, 0 for an uncoded block, -1 on an error. */
int mosaic_dec_block(Decoder *d, int cbf_ctx, int cat, int32_t *levels)
{
    int n = max_coeff[cat];
    int positions[16];
    int count = 0;
    int i, j, eq1 = 0, gt1 = 0;
    int gt1_cap = cat == 3 ? 3 : 4;

    if (!mosaic_dec_decision(d, cbf_ctx))
        return d->error ? -1 : 0;
    memset(levels, 0, sizeof(int32_t) * (size_t)n);

    for (i = 0; i < n - 1; i++) {
        int inc = sig_inc(cat, i);
        if (mosaic_dec_decision(d, sig_offset[cat] + inc)) {
            positions[count++] = i;
            if (mosaic_dec_decision(d, last_offset[cat] + inc))
                break;
        }
    }
    if (i == n - 1)
        positions[count++] = i;

    for (j = count - 1; j >= 0; j--) {
        int first = abs_offset[cat] + (gt1 ? 0 : (1 + eq1 < 4 ? 1 + eq1 : 4));
        long a;
        if (mosaic_dec_decision(d, first)) {
            int rest = abs_offset[cat] + 5 + (gt1 < gt1_cap ? gt1 : gt1_cap);
            a = 1;
            while (a < 14 && mosaic_dec_decision(d, rest))
                a++;
            if (a == 14) {
                long suffix = mosaic_dec_exp_golomb(d, 0, MAX_LEVEL - 15);
                if (suffix < 0)
                    return -1;
                a += suffix;
            }
            gt1++;
        } else {
            a = 0;
            eq1++;
        }
        levels[positions[j]] = mosaic_dec_bypass(d) ? -(int32_t)(a + 1) : (int32_t)(a + 1);
    }
    return d->error ? -1 : 1;
}

/* Batched encoder operations, so that Python pays one call per slice.
   0..1023: decision (ctx << 1 | bin); 1024 + b: bypass; 1026 + b: terminate;
   1028 value k: Exp-Golomb; 1029 base inc mvd: mvd;
   1030 cbf_ctx cat levels...: residual block. */
long mosaic_enc_run(Encoder *e, const int32_t *ops, long count)
{
    long i = 0;
    while (i < count) {
        int32_t op = ops[i];
        if (op < 1024) {
            mosaic_enc_decision(e, op >> 1, op & 1);
            i++;
        } else if (op < 1026) {
            mosaic_enc_bypass(e, op & 1);
            i++;
        } else if (op < 1028) {
            mosaic_enc_terminate(e, op & 1);
            i++;
        } else if (op == 1028) {
            mosaic_enc_exp_golomb(e, (uint32_t)ops[i + 1], ops[i + 2]);
            i += 3;
        } else if (op == 1029) {
            mosaic_enc_mvd(e, ops[i + 1], ops[i + 2], ops[i + 3]);
            i += 4;
        } else if (op == 1030) {
            int cat = ops[i + 2];
            if (cat < 0 || cat > 4)
                return -1;
            mosaic_enc_block(e, ops[i + 1], cat, ops + i + 3);
            i += 3 + max_coeff[cat];
        } else {
            return -1;
        }
    }
    return i;
}
